# Bloedite-SSM

Bloedite-SSM is the complex-rotation state-update cluster of an SSM inference accelerator,
built in ASAP7 for a 1.2 GHz core clock. Eight identical hardened tiles (`ssm_tile`) each
rotate, decay and accumulate a stream of complex state, chaining up to four tokens a pass,
and a cluster top (`ssm_cluster`) holds the state pipeline, the operand distributor, the
output pipeline and the AXI4-Lite registers. Each tile has two lanes, and each lane completes
one state-element update a cycle.

Both levels sign off: the sign-off command gives SIGNOFF PASS for the tile (run
signoff-tile-10) and for the cluster with the tiles' current (run signoff-cluster-15). What
stays open is listed under Open items and in `signoff/pending`; the release record is under
Release 1.0.

![Routed cluster](doc/images/ssm_cluster_route.png)

The routed cluster of run r16-build-1 with the tile of run r15-build-1, drawn by
`make cluster-picture`. The eight tiles (blue) stand in a 2 x 4 array, with channels of
9.94 and 8.64 um between them. The west strip holds the state-in stage and the distributor, the
east strip the state-out stage, and the south strip the AXI registers, the output pipeline and
the clock and reset roots. The M7, M8 and M9 straps are drawn in their own colours, solid for VDD
and dashed for VSS, with the VDD (red) and VSS (blue) bumps on the 40 um grid. The routed tile
(run tile-route-12) is in `doc/images/ssm_tile_route.png`.

## Targets and results

The layouts are those of commit 06bf3a1 (tile-route-12 and cluster-route-32), on which the
sign-off command ran with `--record` (signoff-tile-10 and signoff-cluster-15). A clean clone
of that commit rebuilt both layouts identically (the GDS files differ only in their time
stamps) and ran `make signoff` (run make-signoff-4, under Release 1.0). Each figure names the
run that made it (see `runs/runs.csv` and the records in `runs/`); sign-off runs are the
`signoff` command's.

| Target | Specification | Tile (`ssm_tile`) | Cluster (`ssm_cluster`) |
|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 833 ps | at least 0 | +83.7 ps (signoff-tile-10) | +12.7 ps (signoff-cluster-15); flat across the hierarchy +12.7 ps (flat-timing-8) |
| Hold slack at every corner and mode | at least 0 | +15.9 ps (signoff-tile-10) | +5.2 ps (signoff-cluster-15); flat across the hierarchy +5.2 ps (flat-timing-8) |
| Slew, capacitance, fanout | Liberty limits | met (signoff-tile-10) | met (signoff-cluster-15) |
| Throughput | 1.0 lane cycles per update | 1.0 at K = 1 and K = 4, and in the dense operand order run (bench) | same bench |
| State latency | 8 + 4(K - 1) cycles | exactly 8 + 4(K - 1), asserted on every beat (bench) | same bench |
| Cells | about 38,000 a tile, 28,000 at the top, 330,000 as placed | 52,791 synthesized, 58,248 as placed (tile-route-12) | 13,282 synthesized, 34,579 as placed at the top (cluster-route-32); **500,563 in all** (cell-classes-2) |
| Tile outline | square, 62% starting utilization | 110.16 um square (r15-build-1); 62.47% placed with scan and taps, within the 62 +/- 1% that the floorplan check holds it to (r15-build-1, floorplan-checks-4) | 8 tiles in a 2 x 4 array, 535.68 x 276.48 um (r15-build-1) |
| Channels between tiles | at most 10 um | | 9.94 um across and 8.64 um upwards (r15-build-1, floorplan-checks-4) |
| Routing layers | tile M1 to M6, top M1 to M7 | M2 to M6, no router violation (tile-route-12) | M2 to M7, no router violation (cluster-route-32) |
| SLVT cells | at most 25% at each level | 24.00% (own-checks-4) | 23.90% (own-checks-4) |
| Static IR drop a rail | 3% at 1.25 times peak power, shared 0.6% tile, 1.8% top at peak | 0.346% VDD, 0.371% VSS (signoff-tile-10) | 1.141% VDD at `u_tile0`, 1.131% VSS at `u_tile3` (signoff-cluster-15); per instance at most 1.051% at the top and 1.778% with the tile's own at 1.25 times peak, the top's cells at the workload's activity (top-ir-5) |
| Power at the workload's peak window | | 36.26 mW at K = 4 (signoff-tile-10) | 324.83 mW at K = 1 with the tiles (signoff-cluster-15) |
| `clk` insertion at the top's registers | | | 490 ps at SS, 304 ps at FF (clock-insertion-3) |
| `axi_clk` tree against the `clk` tree | insertion within 30 ps at every corner | | 7.4 ps at SS, 18.1 ps at FF (own-checks-4) |
| Scan chains | 16 a tile of at most 800 flops | 16, at most 574 flops, flushed (floorplan-checks-3, gate-checks-4) | 8 top chains of at most 604 and 136 through the cluster's ports, flushed |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 17 of 20 on the tile's own set (signoff-tile-10) | 29 of 30 and 19 of 20 (signoff-cluster-15) |
| Coverage | 90% of lines and branches | | 100% of lines, 99.0% of branches (signoff-cluster-15) |
| Equivalence of the final netlist to the RTL | | EQUIVALENT (equiv-tile-6) | EQUIVALENT (equiv-cluster-2) |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** (signoff-tile-10) | **SIGNOFF PASS** (signoff-cluster-15) |

## Closed in this version

- The input queue's read index is held in range and each entry has its own write enable, so
  that the queue pointers' values 5 to 7, which no reset reaches, read a defined entry. The
  equivalence checker now proves the tile's final netlist equal to the RTL (equiv-tile-6),
  and both levels were rebuilt and signed off again.
- The hand-off readback reads the constraints as sign-off does in shift mode, and bounds the
  stand-alone SDC's port hold by its reference register (*Bloedite-SSM integration notes*,
  section Hand-off views).
- A probe beside the bench checks each tile's operand rooms through every reset, and covers
  the tile mutant that ignores the pair room's reset (`make bench-probe`,
  `make bench-rejects`).
- The tiles' operand rooms land on registers in the distributor, with a pair room, a queue
  room and a fifth queue entry as the credit for the extra cycle (*Bloedite-SSM
  specification*, section Operand room; `make room-model`).
- The top's `clk` tree is a designed trunk, balanced again on the extracted layout in the
  ECO (*Bloedite-SSM specification*, section Top clock distribution; `runs/cluster-clock.rst`).
- The ECO times the layout on sign-off's extraction, and its margins follow from the measured
  residual (`runs/timer-correlation.rst`).
- Each level's power check takes its own peak window (`runs/power-window.rst`).
- Hand-off views for both levels (`make handoff`), whose readback gives sign-off's slack
  within 0.1 ps from the views at both levels (run handoff-4), the grid note and the
  integration notes.

## Open items

What is not met or not done, with its figure where there is one:

- The cells as placed (500,563) exceed the statement's 330,000 (`signoff/pending`). The tile
  synthesizes to 52,791 cells with 9,177 registers at two lanes against 38,000 planned;
  buffers of every kind, the clock trees' included, are 14% of the cells as placed
  (*Bloedite-SSM specification*, section Cluster).
- Sign-off's RTL check proves 8,629 of the tile's 9,177 registers (signoff-tile-10), and the
  lanes' significand products rest on its 64 random runs of 20,000 cycles: synthesis builds
  them in radix-4 digits and the check's reference as rows of ANDs, and no setting tried
  closes the gap. The project's equivalence checker proves them (equiv-tile-6).
- The tile's SLVT share is 24.00% against the limit of 25% (own-checks-4): the route stage's
  repair took more SLVT cells on this layout than on the last (15.0%), and the ECO takes them
  back to LVT only down to 24%.
- The `axi_clk` tree tracks `clk` within 7.4 ps at SS but 18.1 ps at FF, since its delay
  chain is cells and the `clk` trunk long wires, and the ECO balances at SS only.
- The top holds 8,080 hold buffers (cell-classes-2), most on the state ports, whose hold
  budget is 0 ps against the mean arrival.
- The IR analyses, sign-off's and the project's, feed each tile pin shape at its midpoint.
  The project's analysis takes the workload's activity at the top's registers, ports and tile
  pins, and the timer propagates the rest, which draws the top's cells at 37.00 mW against
  sign-off's 34.73 mW (top-ir-5, signoff-cluster-15; *Bloedite-SSM power grid and bumps*,
  section Activity of the top's cells).
- Mutant survivors that the ports cannot see are listed with their reasons in
  `doc/design_review.rst`; the lane clock survivors and the pair room's reset are caught by
  the probes of `make bench-probe` and `make bench-rejects`, which sign-off's bench may not
  hold.
- Coverage misses the `test_mode` arms of the reset synchronizer and the arm of the queue's
  read index that holds it in range, which no reset reaches (signoff-cluster-15).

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
`signoff/ssm_tile.toml` and `signoff/ssm_cluster.toml`, which include the locked limits
(`signoff/*.limits.toml`); the open items stand in `signoff/pending`.

Synthesis, place and route, the simulator and the equivalence checker are named only in
`tools/`, whose `README.rst` gives their versions and which tool runs each step. The flow
also needs OpenROAD and OpenSTA, Yosys, Verilator, KLayout and Python 3 with the `klayout`
module, and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`).

## Building

`make` builds each level to its placed database under `build/`; the stages are `synth`,
`floorplan`, `place`, `cts`, `route`, `eco` and `gds` (for example `make gds-ssm_tile`), and
`views-ssm_tile` writes the tile's LEF and Liberty for the cluster's build. Each stage is
rebuilt when the content of its inputs changes. The `eco` stage balances the top's clock
groups on the extracted layout, repairs it on sign-off's extraction and then applies the
level's own patch, if it has one (`flow/ssm_cluster/eco_patch.tcl`), routing again only the
nets that it touches. `make views` (or `make handoff`) writes the hand-off views of both
levels with their readback and manifest, after a sign-off run of each level.
`make gate-checks` runs the scan flush and the four-state reset check on the final netlists,
`make own-checks` the clock-tree and SLVT checks and the rejects of the project's checks,
`make top-ir` the IR drop at the top over every tile instance with the tiles' current,
`make flat-timing` flat timing across the hierarchy, `make clock-insertion` the insertion
delays, `make cell-classes` the cells by class, and `make bench-probe` and
`make bench-rejects` the bench with the lane clock and operand room probes and its bad
cases. `make signoff`
rebuilds both levels to GDS and runs the sign-off command on each and every project check;
it fails while any of them fails.

The test command, which CI runs, is:

    make ci

It runs the bench under sign-off with coverage and mutants, the bench with the lane clock
and operand room probes and its bad cases, the flow at full size through routing and ECO at both levels with
its own checks (unconstrained endpoints, unmatched constraints, supplies, unrouted nets,
router violations and slack against `signoff/pending`), `signoff run --early` on each placed
layout, the floorplan and scan check, the scan flush and reset check, the clock-tree and SLVT
checks, the equivalence check of the last netlist against the RTL, and each of the project's
checks on a bad input. It takes about 40 minutes on four threads.
