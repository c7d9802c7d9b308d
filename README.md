# Bloedite-SSM

Bloedite-SSM is the complex-rotation state-update cluster of an SSM inference accelerator,
built in ASAP7 for a 1.2 GHz core clock. Eight identical hardened tiles (`ssm_tile`) each
rotate, decay and accumulate a stream of complex state, chaining up to four tokens a pass,
and a cluster top (`ssm_cluster`) holds the state pipeline, the operand distributor, the
output pipeline and the AXI4-Lite registers. Each tile has two lanes, and each lane completes
one state-element update a cycle.

Both levels sign off: the sign-off command gives SIGNOFF PASS for the tile (run
signoff-tile-7) and for the cluster with the tiles' current (run signoff-cluster-13). What
stays open is listed under Open items and in `signoff/pending`.

![Routed cluster](doc/images/ssm_cluster_route.png)

The routed cluster (run cluster-route-31, drawn by `scripts/layout_picture.tcl`): eight tiles
in a 2 x 4 array with the state stages in the west and east strips, the output pipeline and
AXI registers in the south strip, under the M7 to M9 grid. The routed tile (run
tile-route-11) is in `doc/images/ssm_tile_route.png`.

## Targets and results

The layouts are those of commit 96722d2, built in the working tree (tile-route-11 and
cluster-route-31), on which the sign-off command ran with `--record` (signoff-tile-7 and
signoff-cluster-13). A clean clone of that commit rebuilt both layouts identically, but for
the date line of the SPEF files, and `make signoff` there, pulled to commit 424dd34 without a
changed input, gave SIGNOFF PASS at both levels (signoff-tile-8 and signoff-cluster-14),
passed every project check and exited 0 (run make-signoff-3, 101 minutes). Each figure names the run that made it (see `runs/runs.csv` and the
records in `runs/`); sign-off runs are the `signoff` command's.

| Target | Specification | Tile (`ssm_tile`) | Cluster (`ssm_cluster`) |
|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 833 ps | at least 0 | +27.7 ps (signoff-tile-7) | +12.7 ps (signoff-cluster-13); flat across the hierarchy +25.4 ps (flat-timing-5) |
| Hold slack at every corner and mode | at least 0 | +16.2 ps (signoff-tile-7) | +5.2 ps (signoff-cluster-13); flat +5.2 ps (flat-timing-5) |
| Slew, capacitance, fanout | Liberty limits | met (signoff-tile-7) | met (signoff-cluster-13) |
| Throughput | 1.0 lane cycles per update | 1.0 at K = 1 and K = 4, and in the dense operand order run (bench) | same bench |
| State latency | 8 + 4(K - 1) cycles | exactly 8 + 4(K - 1), asserted on every beat (bench) | same bench |
| Cells | about 38,000 a tile, 28,000 at the top, 330,000 as placed | 52,758 synthesized, 58,733 as placed (tile-route-11) | 13,249 synthesized, 34,858 as placed at the top (cluster-route-31); **504,722 in all** (`make cell-classes`) |
| Tile outline | square, 62% starting utilization | 118.80 um square, 61.60% placed with scan and taps (tile-route-11) | 8 tiles in a 2 x 4 array, 570.24 x 293.76 um |
| Channels between tiles | at most 10 um | | 9.94 um (floorplan check) |
| Routing layers | tile M1 to M6, top M1 to M7 | M2 to M6, no router violation (tile-route-11) | M2 to M7, no router violation (cluster-route-31) |
| SLVT cells | at most 25% at each level | 14.97% (own check, own-checks-3) | 23.79% (own-checks-3) |
| Static IR drop a rail | 3% at 1.25 times peak power, shared 0.6% tile, 1.8% top at peak | 0.334% VDD, 0.342% VSS (signoff-tile-7) | 1.118% VDD at `u_tile0`, 1.107% VSS at `u_tile3` (signoff-cluster-13); per instance at most 1.024% at the top and 1.708% with the tile's own at 1.25 times peak (top-ir-3) |
| Power at the workload's peak window | | 35.5 mW at K = 4 (signoff-tile-7) | 320.5 mW at K = 1 with the tiles (signoff-cluster-13) |
| `clk` insertion at the top's registers | | | 493 ps at SS, 306 ps at FF (clock-insertion-2), against 648 and 358 ps before |
| `axi_clk` tree against the `clk` tree | insertion within 30 ps at every corner | | 2.8 ps at SS, 22.0 ps at FF (own-checks-3) |
| Scan chains | 16 a tile of at most 800 flops | 16, flushed (gate checks) | 136 chains through the cluster's ports, flushed |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 on the tile's own set (signoff-tile-7) | 29 of 30 and 19 of 20 (signoff-cluster-13) |
| Coverage | 90% of lines and branches | | 100% of lines, 99.3% of branches (signoff-cluster-13) |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** (signoff-tile-7, and signoff-tile-8 in make-signoff-3) | **SIGNOFF PASS** (signoff-cluster-13, and signoff-cluster-14 in make-signoff-3) |

## Closed in this version

- The tiles' operand rooms land on registers in the distributor, with a pair room, a queue
  room and a fifth queue entry as the credit for the extra cycle (*Bloedite-SSM
  specification*, section Operand room; `make room-model`).
- The top's `clk` tree is a designed trunk, balanced again on the extracted layout in the
  ECO (*Bloedite-SSM specification*, section Top clock distribution; `runs/cluster-clock.rst`).
- The ECO times the layout on sign-off's extraction, and its margins follow from the measured
  residual (`runs/timer-correlation.rst`).
- Each level's power check takes its own peak window (`runs/power-window.rst`).
- The bench drives random payloads while valid is low, fills the tiles' input queues, runs the
  operand order at its limit, and checks the lane clocks through a probe (`make bench-probe`,
  `make bench-rejects`).
- Hand-off views for both levels (`make handoff`), the grid note and the integration notes.

## Open items

What is not met or not done, with its figure where there is one:

- The cells as placed (504,722) exceed the statement's 330,000 (`signoff/pending`). The tile
  synthesizes to 52,758 cells with 9,177 registers at two lanes against 38,000 planned;
  buffers of every kind are 15% of the cells as placed (*Bloedite-SSM specification*,
  section Cluster).
- Sign-off's RTL check proves 8,492 of the tile's 9,044 registers at most (run so-3 on the
  synthesized netlist), and the lanes' significand products rest on its 20,000 random cycles:
  synthesis builds them in radix-4 digits and the check's reference as rows of ANDs, and no
  setting tried closes the gap. The equivalence checker proved that synthesized netlist
  whole, before the queue's fifth entry.
- The equivalence checker leaves the tile's final netlist undecided against the RTL
  (`signoff/pending`, run ci-4): the five-entry queue's pointers can hold 5 to 7, which no
  reset reaches, and the check without a reset cannot pair them. CI accepts that exit only
  because the pending list names it; the cluster's check passes (equiv-cluster-1), and
  sign-off proves the tile's layout equal to its synthesized netlist.
- The `axi_clk` tree tracks `clk` within 2.8 ps at SS but 22.0 ps at FF, since its delay chain
  is cells and the `clk` trunk long wires, and the ECO balances at SS only.
- The top's hold buffers fell by 12% only (8,874), since most sit on the state ports, whose
  hold budget is 0 ps against the mean arrival.
- The IR analyses, sign-off's and the project's, feed each tile pin shape at its midpoint,
  and the project's analysis gives the top's cells the timer's default activity
  (*Bloedite-SSM power grid and bumps*).
- Mutant survivors that the ports cannot see are listed with their reasons in
  `doc/design_review.rst`; the lane clock survivors are killed by `make bench-rejects`.
- Coverage misses the `test_mode` arms of the reset synchronizer.
- The hand-off views of both levels are built and read back (run handoff-3), but two
  readback checks fail: the tile's shift-mode setup reads 2.0 to 2.7 ps from sign-off's on
  paths with 7.5 ns of slack, against a tolerance of 1 ps, and the cluster's stand-alone SDC
  reads shift-mode hold at FF as -16.0 ps against sign-off's +5.2 ps, since it gives no credit
  for the clock path that a port register shares with the reference register (21.2 ps of
  pessimism against the 20 ps allowed).
- The release record is not yet run: `signoff run --release` at both levels and the
  cluster's further DRC seeds. The tile's DRC passed on two further seeds, 36 of 144
  windows each (tile-drc-seed2 and tile-drc-seed3).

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
`make bench-rejects` the bench with the lane clock probe and its bad cases. `make signoff`
rebuilds both levels to GDS and runs the sign-off command on each and every project check;
it fails while any of them fails.

The test command, which CI runs, is:

    make ci

It runs the bench under sign-off with coverage and mutants, the bench with the lane clock
probe and its bad cases, the flow at full size through routing and ECO at both levels with
its own checks (unconstrained endpoints, unmatched constraints, supplies, unrouted nets,
router violations and slack against `signoff/pending`), `signoff run --early` on each placed
layout, the floorplan and scan check, the scan flush and reset check, the clock-tree and SLVT
checks, the equivalence check of the last netlist against the RTL, and each of the project's
checks on a bad input. It takes about 40 minutes on four threads.
