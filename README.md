# Bloedite-SSM

Bloedite-SSM is the complex-rotation state-update cluster of an SSM inference accelerator,
built in ASAP7 for a 1.2 GHz core clock. Eight identical hardened tiles (`ssm_tile`) each
rotate, decay and accumulate a stream of complex state, chaining up to four tokens a pass,
and a cluster top (`ssm_cluster`) holds the state pipeline, the operand distributor, the
output pipeline and the AXI4-Lite registers. Each tile has two lanes, and each lane completes
one state-element update a cycle.

Release 1.2 is ECO 1 on release 1.1: every fused sum and the state rounding saturate at the
largest finite value in place of an infinity. It is carried as a functional ECO on release
1.1's routed tile, with the frozen RTL, constraints, flow and bench left as released and the
change kept as patches in `eco/`, and the top keeps release 1.1's layout with the patched
tile. The sign-off command gives SIGNOFF PASS for the patched tile (run signoff-eco1-tile-5)
and for the cluster with the patched tiles' current (run signoff-eco1-cluster-2). Release 1.1, whose RTL
and layouts the ECO starts from, signed off at both levels (runs signoff-tile-13 and
signoff-cluster-17). What stays open is listed under Open items and in `signoff/pending`; the
release records are under Release 1.0, Release 1.0.1, Release 1.1 and Release 1.2.

ECO 2 on release 1.2 mends the grant at `LANES` = 4, where a state beat accepted just after
a short `state_out_ready` stall left a cycle late. At the build value, `LANES` = 2, the
logic stays release 1.2's. The tile synthesizes to the same netlist from both RTLs, and the
equivalence checker proves that netlist equal to each of them (eco2-equiv-1), so release 1.2's
layouts stand for ECO 2. Its record is under ECO 2.

![Routed cluster](doc/images/ssm_cluster_route.png)

The routed cluster of run r16-build-1 with the tile of run r15-build-1, drawn by
`make cluster-picture`. The eight tiles (blue) stand in a 2 x 4 array, with channels of
9.94 and 8.64 um between them. The west strip holds the state-in stage and the distributor, the
east strip the state-out stage, and the south strip the AXI registers, the output pipeline and
the clock and reset roots. The M7, M8 and M9 straps are drawn in their own colours, solid for VDD
and dashed for VSS, with the VDD (red) and VSS (blue) bumps on the 40 um grid. The routed tile
(run tile-route-12) is in `doc/images/ssm_tile_route.png`.

## Targets and results

The figures are release 1.2's: the patched tile of run eco1-build-1 and the cluster with
it, on which the sign-off command ran with `--record` (signoff-eco1-tile-5 and
signoff-eco1-cluster-2). Each figure names the run that made it (see `runs/runs.csv` and the
records in `runs/`); sign-off runs are the `signoff` command's. Release 1.1's figures are
under Release 1.1 and in `runs/release-1.1.rst`, and the comparison with them under
Release 1.2.

| Target | Specification | Tile (`ssm_tile`) | Cluster (`ssm_cluster`) |
|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 833 ps | at least 0 | +23.7 ps (signoff-eco1-tile-5) | +21.1 ps (signoff-eco1-cluster-2); flat across the hierarchy +21.1 ps (eco1-checks-1) |
| Hold slack at every corner and mode | at least 0 | +16.1 ps (signoff-eco1-tile-5) | +5.1 ps (signoff-eco1-cluster-2); flat across the hierarchy +5.1 ps (eco1-checks-1) |
| Slew, capacitance, fanout | Liberty limits | met (signoff-eco1-tile-5) | met (signoff-eco1-cluster-2) |
| Throughput | 1.0 lane cycles per update | 1.0 at K = 1 and K = 4, and in the dense operand order run (bench) | same bench |
| State latency | 8 + 4(K - 1) cycles | exactly 8 + 4(K - 1) for every beat with `state_out_ready` high from two cycles before its acceptance, asserted by ECO 2's bench (eco2-bench-1); 7 + 4(K - 1) at `LANES` = 4 | same bench |
| Cells | about 38,000 a tile, 28,000 at the top, 330,000 as placed | 41,035 synthesized from the patched RTL, 46,004 as placed after the ECO (signoff-eco1-tile-5) | 13,282 synthesized, 29,991 as placed at the top (signoff-eco1-cluster-2); **398,023 in all** |
| Tile outline | square, 62% starting utilization | 110.16 um square (r15-build-1); 62.47% placed with scan and taps, within the 62 +/- 1% that the floorplan check holds it to (r15-build-1, floorplan-checks-4) | 8 tiles in a 2 x 4 array, 535.68 x 276.48 um (r15-build-1) |
| Channels between tiles | at most 10 um | | 9.94 um across and 8.64 um upwards (r15-build-1, floorplan-checks-4) |
| Routing layers | tile M1 to M6, top M1 to M7 | M2 to M6, no router violation (signoff-eco1-tile-5) | M2 to M7, no router violation (signoff-eco1-cluster-2) |
| SLVT cells | at most 25% at each level | 15.39% (eco1-checks-1) | 23.91% (eco1-checks-1) |
| Static IR drop a rail | 3% at 1.25 times peak power, shared 0.6% tile, 1.8% top at peak | 0.323% (signoff-eco1-tile-5) | 0.921% VDD at `u_tile7`, 0.927% VSS at `u_tile5` (signoff-eco1-cluster-3, whose record check holds it to signoff-eco1-cluster-2's 0.927% on the worst rail); per instance at most 0.851% at the top and 1.467% with the tile's own at 1.25 times peak, the top's cells at the workload's activity (eco1-checks-2) |
| Power at the workload's peak window | | 25.25 mW at K = 4 (signoff-eco1-tile-5) | 234.07 mW at K = 1 with the tiles (signoff-eco1-cluster-2) |
| `clk` insertion at the top's registers | | | 459 ps at SS, 282 ps at FF (own-checks-5) |
| `axi_clk` tree against the `clk` tree | insertion within 30 ps at every corner | | 0.1 ps at SS, 18.8 ps at FF (own-checks-5) |
| Scan chains | 16 a tile of at most 800 flops | 16 of 567 to 574 flops, flushed (eco1-checks-1) | 136 through the cluster of 94 to 604 flops, flushed (eco1-checks-1) |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 and 17 of 20 in control on the tile's own set (signoff-eco1-tile-5) | 28 of 30 and 19 of 20 in control (signoff-eco1-cluster-2) |
| Inferred clock gates stuck open or closed | | every one of 391 gates on release 1.1's netlists, which the ECO keeps: 1,139 of 1,173 faults caught by the bench and its egress stall runs, 2 by the shadow comparison, 32 shown harmless, none survives (review-gatemut-11 and -12) | |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches (signoff-eco1-tile-5) | 100% of lines, 99.0% of branches (signoff-eco1-cluster-2) |
| Equivalence of the final netlist to the RTL | | EQUIVALENT to the patched RTL (eco1-equiv-1) | EQUIVALENT (equiv-cluster-3), the top's netlist unchanged |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** (signoff-eco1-tile-5) | **SIGNOFF PASS** (signoff-eco1-cluster-2) |

## Closed in this version

- ECO 2 (`runs/eco2.rst`): at `LANES` = 4 a grant takes the credit of a beat that leaves the
  tile in the grant's own cycle and holds one credit back, so the grant of the cycle after a
  stall at the cluster port sees it. Every beat with `state_out_ready` high from two cycles
  before its acceptance now leaves exactly 7 + 4(K - 1) cycles after it at four lanes, where
  release 1.2's RTL let such beats leave 8 cycles after it at K = 1 (eco2-bench-1).
- The bench's latency check follows the specification's condition and asserts the exact
  latency at each lane count. Its `ready_stalls` run fails on release 1.2's RTL at four lanes
  and on a tile one credit short (`make eco2-bench-rejects`).
- The interface and the specification state what the design does for register reads at a
  core reset, a presented state beat (held until taken), `CTRL` from power-up, the latency
  condition, the pair beat's previous B, what `BUSY` and `sts_busy` count, the edge from
  which the logic runs after a release, and the operand order rule read per tile.
- Release 1.2 in a clean clone: `make signoff` rebuilt release 1.1 byte for byte to its
  digests, applied ECO 1, signed off both ECO configurations with the record check passing
  and passed every project check (make-signoff-8). Sign-off's DRC passed on two further
  draws of the cluster's windows (release-drc-eco1-cluster-2 and -3).
- ECO 2's configurations signed off on release 1.2's layouts (signoff-eco2-tile-2 and
  signoff-eco2-cluster-2).

## Open items

What is not met or not done, with its figure where there is one:

- The cells as placed (398,023 at release 1.2, 394,911 at release 1.1) exceed the
  statement's 330,000 (`signoff/pending`). The lane's arithmetic, which the specification
  fixes, needs about 14,600 cells a lane at its bit-width estimate, and the top's hold, setup
  and port buffers are 15,580 of its 29,991 cells by class (`runs/area-recovery.rst`,
  `runs/release-1.2.rst`).
- ECO 1's open items: no saturate run holds `state_out_ready` low so that saturated beats
  wait in every egress queue entry (the equivalence proof covers those registers), no check
  of the final netlist looks for cells left without a load, and the hand-off readback's
  "same GDS" item does not look at the sign-off verdict (*Bloedite-SSM design review*,
  findings 40 and 42).
- The gate faults shown harmless were run beside the RTL tiles on the first candidate's
  netlist, not again on the release's. The sequencer's `final_distance` gate held open
  delays grants after an idle period without changing data, order or latency, so the
  bench's checks pass; the shadow comparison and the equivalence checker catch it
  (`doc/design_review.rst`, finding 32).
- Sign-off's RTL check rests 672 of its 27,700 compare points, the lanes' exponent maxima
  among them, on 20,000 random cycles (signoff-eco1-tile-5); the project's equivalence
  checker proves the final netlists (eco1-equiv-1, equiv-cluster-3).
- The `axi_clk` tree tracks `clk` within 0.1 ps at SS but 18.8 ps at FF, since its delay
  chain is cells and the `clk` trunk long wires, and the ECO balances at SS only.
- The top's hold is +5.1 ps at sign-off, on paths between the state-in stage's registers.
- The IR analyses, sign-off's and the project's, feed each tile pin shape at its midpoint.
  The project's analysis takes the workload's activity at the top's registers, ports and tile
  pins, and the timer propagates the rest (*Bloedite-SSM power grid and bumps*, section
  Activity of the top's cells).
- Mutant survivors that the ports cannot see are listed with their reasons in
  `doc/design_review.rst`; the lane clock survivors and the pair room's reset are caught by
  the probes of `make bench-probe` and `make bench-rejects`, which sign-off's bench may not
  hold.
- Coverage misses the `test_mode` arms of the reset synchronizer and the arm of the queue's
  read index that holds it in range, which no reset reaches (signoff-eco1-cluster-2).
- ECO 2's `ready_stalls` run holds a group's span to the tile's own stalls only where the
  tile kept close to every other tile, since the tiles share the pair beats and a tile that
  runs ahead waits for the others. At four lanes and the default seed that is 12 of 48 tile
  groups at K = 1, 5 of 16 at K = 2 and 2 of 16 at K = 4 (eco2-bench-1). The run is not in
  sign-off's bench list, which takes twelve runs at most, and four lanes have no layout.

## Release 1.0

Release 1.0 is commit 65a14fb, with the layouts of tile-route-12 and cluster-route-32 built
from commit 06bf3a1; `runs/release-1.0.rst` is its record. In a clean clone, `make signoff`
gave SIGNOFF PASS at both levels with the record check passing, passed every project check
and exited 0 (run make-signoff-4, sign-off runs signoff-tile-11 and signoff-cluster-16).
`signoff run --release` gave SIGNOFF PASS on the tile (release-tile-1) and on the cluster
(release-cluster-1), and its bars rejected nothing. Sign-off's DRC passed on two
further draws of windows at each level, 36 of the tile's 144 windows and 348 of the
cluster's 1,740 each (release-drc-tile-2 and -3, release-drc-cluster-2 and -3), and
`make views` built and read back the hand-off views of both levels (handoff-5).

Signed off: both levels, by the sign-off command, with and without the release bars. Open:
the cells as placed (`signoff/pending`) and the items above. After the release the flat
timing check was made to time the registers behind the lane clock gates in shift mode, and
failed by 0.4 ps on a port path (flat-timing-7), which release 1.0.1 corrects. Not run: a
DRC of every window of either level, and any analysis of dynamic drop.

## Release 1.0.1

Release 1.0.1 is commit e1de80a. It keeps the RTL and the layouts of release 1.0 and
corrects the project's flat timing check, which counted the cluster's port budgets from a
reference register chosen among all registers, the tiles' included. `make flat-timing` now
runs the cluster's own constraint sessions on the final layout first, times the flat netlist
from the reference registers that they chose among the top's registers, as sign-off does
with the tiles as macros, and fails unless those registers' early and late arrival and the
top's mean arrival agree with the cluster's within 1 ps. On the 1.0 layouts all four
sessions pass and agree to 0.1 ps: setup +12.7 ps at SS, hold +5.2 ps at FF and +13.2 ps
in shift mode at SS, as at sign-off (flat-timing-8). A reference register inside a tile and
a mean arrival counted with the tiles' registers each fail the check (timing-rejects-5).

In a clean clone of commit e1de80a, `make signoff` rebuilt both layouts identically to
release 1.0 (netlists and DEF byte for byte), gave SIGNOFF PASS at both levels with the
record check passing, passed every project check and exited 0 in 5,542 s (run
make-signoff-5). The `flat_timing_shift_hold` row left `signoff/pending`.

## Release 1.1

Release 1.1 is commit 4b902a7, the commit on which the clean clone of make-signoff-7 ran. Its
RTL is frozen at commit 3ce197a, and its layouts are those of r15-build-1 and r16-build-1,
built from commit 74a5f97; it recovers area and power at their causes, with the function, the
bench and every target held (`runs/area-recovery.rst`), in a tile outline derived again at
110.16 um. `runs/release-1.1.rst` is its record.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cells as placed, tile / top / cluster | 58,248 / 34,579 / 500,563 | 45,615 / 29,991 / 394,911 |
| Tile and cluster die, um2 | 14,113.4 and 167,513.7 | 12,135.2 and 148,104.8 |
| Power, tile / cluster, mW | 36.26 / 324.83 | 25.05 / 232.45 |
| Setup and hold, tile, ps | +83.7, +15.9 | +22.5, +16.1 |
| Setup and hold, cluster, ps | +12.7, +5.2 | +21.1, +5.1 |
| SLVT share, tile / top | 24.00% / 23.90% | 15.00% / 23.91% |

In a clean clone of commit e26864d, `make signoff` rebuilt both levels, gave SIGNOFF PASS at
both with the record check passing, passed every project check and exited 0 in 4,732 s (run
make-signoff-6), and it did the same in a clean clone of commit 4b902a7, with netlists and
DEF byte for byte those of r15-build-1 and r16-build-1 (make-signoff-7, 5,615 s).
`signoff run --release` gave SIGNOFF PASS on the tile (release-tile-2) and on the cluster
(release-cluster-2) in that clone, and its bars rejected nothing. Sign-off's DRC passed on
two further draws of windows at each level, 36 of the tile's 144 (drc-tile-cand-2 and -3)
and 303 of the cluster's 1,512 (release-drc-cluster-4 and -5). `make views` built and read
back the hand-off views of both levels, manifests included (handoff-6). Every inferred clock
gate of the tile was run stuck open, stuck closed and with its test enable at 1, on the
synthesized and on the routed netlist, and no fault survives (review-gatemut-11 and -12).

Signed off: both levels, by the sign-off command, with and without the release bars. Open:
the cells as placed (`signoff/pending`) and the items above. Not run: a DRC of every window
of either level, and any analysis of dynamic drop. Release 1.0 stays buildable from commit
65a14fb: a clean clone of release 1.0.1 (commit e1de80a), which keeps release 1.0's RTL, flow
and constraints, rebuilt its layouts byte for byte (make-signoff-5).

## Release 1.2

Release 1.2 is ECO 1 (saturating overflow) on release 1.1, carried as a functional ECO on
release 1.1's routed tile with the frozen RTL, constraints, flow and bench unchanged
(`signoff lock` passes). The RTL, model and bench changes are `eco/eco1-*.patch`, which
`make eco1-sources` applies to a copy in `build/eco1/src`; `make eco1` synthesizes the
patched RTL, finds the changed cones, patches the routed tile and writes the cluster with
it. `runs/eco1.rst` is the record of the ECO and `runs/release-1.2.rst` of the release.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells as placed, tile / top / cluster | 45,615 / 29,991 / 394,911 | 46,004 / 29,991 / 398,023 |
| Cells by the ECO, tile | | 823 added, 434 removed, 6 resized, 0 moved, 1,778 nets routed again |
| Setup and hold, tile, ps | +22.5, +16.1 | +23.7, +16.1 |
| Setup and hold, cluster, ps | +21.1, +5.1 | +21.1, +5.1 |
| Power, tile / cluster, mW | 25.05 / 232.45 | 25.25 / 234.07 |
| IR drop, tile / top's worst rail | 0.318% / 0.920% | 0.323% / 0.927% |
| SLVT share, tile / top | 15.00% / 23.91% | 15.39% / 23.91% |

The sign-off command gave SIGNOFF PASS on the patched tile with `--record`
(signoff-eco1-tile-5) and on the cluster (signoff-eco1-cluster-2). The
equivalence checker proves the patched tile's final netlist equal to the patched RTL
(eco1-equiv-1), the patched bench fails on release 1.1's netlists (eco1-bench-on-release)
where the frozen bench passes (frozen-bench-on-release), and the project's checks pass on
the patched layouts (eco1-checks-1 and -2). `make views` built and read back ECO 1's
hand-off of both levels with their manifests (handoff-eco1-1). The tile's ECO cells are
drawn in `doc/images/ssm_tile_eco1.png`.

`signoff run --release` gave SIGNOFF PASS on the patched tile and on the cluster with the
record check passing (release-eco1-tile-1 and release-eco1-cluster-1), and sign-off's DRC
passed on two further draws of the tile's windows (release-drc-eco1-tile-2 and -3). In a
clean clone of commit a2df72f, `make signoff` rebuilt release 1.1 and held it to its digests,
applied ECO 1, gave SIGNOFF PASS on both ECO configurations with the record check passing
(signoff-eco1-tile-6 and signoff-eco1-cluster-3), proved the patched tile, passed every
project check and exited 0 in 6,387 s (make-signoff-8). Sign-off's DRC passed on two further
draws of 303 of the cluster's 1,512 windows (release-drc-eco1-cluster-2 and -3).
Release 1.1 stays buildable from its commit 4b902a7, and `make signoff` rebuilds it and
holds it to the digests in `runs/release-1.1.sha256` before applying the ECO.

The review of ECO 1 found that the first patch saturated sums that must flush (*Bloedite-SSM
design review*, finding 38), and the saturation test now excludes underflow and is taken from
the unrounded word. Release 1.2 also writes the hand-off SDC per mode and corner with the
reference register's arrivals as sign-off counts them, so the cluster's reads sign-off's
+5.1 ps of hold in shift mode at FF where it read -3.0 ps (*Bloedite-SSM integration notes*,
section Port budgets in the hand-off SDC), and the cluster picture draws each bump at its
centre in the bump table.

## ECO 2

ECO 2 mends the grant at `LANES` = 4 (`runs/eco2.rst`). Its RTL and bench changes are
`eco/eco2-*.patch`, which `make eco2-sources` applies after ECO 1's to a copy in
`build/eco2/src`. At the build value the tile synthesized from ECO 2's RTL is byte for byte
the netlist synthesized from release 1.2's, and the equivalence checker proves it equal to
both RTLs (eco2-equiv-1). The top's RTL is unchanged. Release 1.2's layouts and sign-off
therefore stand for ECO 2, and no layout was run.

`make eco2-bench` runs every run of ECO 2's bench in the simulator at four lanes and at two,
and all 13 pass at each (eco2-bench-1). `make eco2-bench-rejects` shows the `ready_stalls`
run failing on release 1.2's RTL at four lanes, through the latency, and on a tile one credit
short, through the rate. `signoff/ssm_tile_eco2.toml` and `signoff/ssm_cluster_eco2.toml`
name ECO 2's RTL and bench with release 1.2's layouts. The sign-off command gave SIGNOFF PASS
on both with `--record`, on the layouts that make-signoff-8 rebuilt in a clean clone
(signoff-eco2-tile-2, 27 checks, and signoff-eco2-cluster-2, 29 checks), with every figure
equal to release 1.2's (`signoff/reports/ssm_tile_eco2.txt`, `ssm_cluster_eco2.txt`). Its
bench takes twelve runs at most and leaves out `ready_stalls`.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, units, latency, clocks, resets, floorplan, power grid, scan |
| `doc/interface.rst` | ports, beat formats, handshakes, registers and collisions |
| `doc/grid.rst` | the grid note: each level's grid, the bump assignment and IR drop |
| `doc/integration.rst` | notes for chip integration, and the hand-off views |
| `doc/design_review.rst` | the findings of the design reviews, with their fixes and tests |
| `doc/tile_budgets.rst` | the tile's port budgets, derived from the cluster floorplan |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |

## Tools

The sign-off is the machine's `signoff` command, which the project needs and does not
contain. Only its verdict SIGNOFF PASS signs a level off. It is configured by
`signoff/ssm_tile.toml` and `signoff/ssm_cluster.toml` for release 1.1 and by
`signoff/ssm_tile_eco1.toml` and `signoff/ssm_cluster_eco1.toml` for release 1.2 and by
`signoff/ssm_tile_eco2.toml` and `signoff/ssm_cluster_eco2.toml` for ECO 2, which
include the locked limits (`signoff/*.limits.toml`); the open items stand in
`signoff/pending`.

Synthesis, place and route, the simulator and the equivalence checker are named only in
`tools/`, whose `README.rst` gives their versions and which tool runs each step. The flow
also needs OpenROAD and OpenSTA, Yosys, Verilator, KLayout and Python 3 with the `klayout`
module, and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`). The ECO's cone finder needs the Z3 SMT solver (`z3`) and NumPy, and its
patches GNU `patch`.

## Building

`make` builds each level to its placed database under `build/`; the stages are `synth`,
`floorplan`, `place`, `cts`, `route`, `eco` and `gds` (for example `make gds-ssm_tile`), and
`views-ssm_tile` writes the tile's LEF and Liberty for the cluster's build. Each stage is
rebuilt when the content of its inputs changes. The `eco` stage balances the top's clock
groups on the extracted layout, repairs it on sign-off's extraction and then applies the
level's own patch, if it has one (`flow/ssm_cluster/eco_patch.tcl`), routing again only the
nets that it touches. `make handoff` writes release 1.1's hand-off views of both levels with
their readback and manifest, after a sign-off run of each level, and `make views` writes
ECO 1's into `build/eco1/LEVEL/handoff` after the sign-off runs of the ECO's configurations.
`make gate-checks` runs the scan flush and the four-state reset check on the final netlists,
`make own-checks` the clock-tree and SLVT checks and the rejects of the project's checks,
`make top-ir` the IR drop at the top over every tile instance with the tiles' current,
`make flat-timing` flat timing across the hierarchy, `make clock-insertion` the insertion
delays, `make cell-classes` the cells by class, and `make bench-probe` and
`make bench-rejects` the bench with the lane clock and operand room probes and its bad
cases. `make unit-breakdown` counts the synthesized cells of each unit, `make lane-test`,
`make lane-round` and `make lane-equiv` test one lane against the model and prove it equal
to release 1.0's, `make gate-mutants` runs faults on the tile's inferred clock gates against
the bench, `make activity` writes the workload's activity for the top IR analysis,
`make worst-paths` excerpts the worst paths of the sign-off reports into `signoff/reports/`,
and `make cluster-picture` draws the cluster. The checks among them fail on their bad inputs
in `make lane-rejects`, `lane-round-rejects`, `gate-mutants-rejects`,
`unit-breakdown-rejects` and `worst-paths-rejects`, and `make lane-equiv` on a lane that
rounds ties away from zero. ECO 1 has its own targets: `eco1-sources`, `eco1-synth`,
`eco1-cones`, `eco1-tile`, `eco1-tile-gds`, `eco1-tile-views` and `eco1-cluster` (all of
them `make eco1`), `equiv-eco1-ssm_tile`, `eco1-checks` (the project's checks on the patched
layouts), `eco1-picture`, and the bad cases `eco-cones-check`, `eco1-bench-rejects`,
`eco1-picture-rejects` and `release-1.1-check-rejects`. ECO 2's are `eco2-sources`,
`eco2-bench`, `eco2-bench-rejects`, `eco2-synth` and `equiv-eco2-ssm_tile`. `make signoff` rebuilds release 1.1
to GDS and holds it to its digests, applies ECO 1, runs the sign-off command on both ECO
configurations, proves the patched tile and runs every project check on the patched
layouts; it fails while any of them fails.

The test command, which CI runs, is:

    make ci

It runs the bench under sign-off with coverage and mutants, ECO 1's patches and its patched
bench at both levels with the bad cases of the cone finder, the saturate run, the ECO
picture and the release 1.1 digests, ECO 2's bench at four and two lanes with its bad cases,
under sign-off at both levels and its equivalence proofs, the bench with the lane clock and operand room probes
and its bad cases, the flow at full size through routing and ECO at both levels with
its own checks (unconstrained endpoints, unmatched constraints, supplies, unrouted nets,
router violations and slack against `signoff/pending`), `signoff run --early` on each placed
layout, the floorplan and scan check, the scan flush and reset check, the lane rounding case,
the faults on a sample of the tile's inferred clock gates, the clock-tree and SLVT checks, the
equivalence check of the last netlist against the RTL, and each of the project's checks on a
bad input. It takes about 40 minutes on four threads.
