# Bloedite-SSM

Bloedite-SSM is the complex-rotation state-update cluster of an SSM inference accelerator,
built in ASAP7 for a 1.2 GHz core clock. Eight identical hardened tiles (`ssm_tile`) each
rotate, decay and accumulate a stream of complex state, chaining up to four tokens a pass,
and a cluster top (`ssm_cluster`) holds the state pipeline, the operand distributor, the
output pipeline and the AXI4-Lite registers. Each tile has two lanes, and each lane completes
one state-element update a cycle.

The design is **not signed off**. Both levels are placed, clock-tree built and routed, and
the open items are listed in `signoff/pending` and in the table below.

![Routed cluster](doc/images/ssm_cluster_route.png)

The routed cluster (run cluster-route-10): eight tiles in a 2 x 4 array with the state
stages in the west and east strips, the output pipeline and AXI registers in the south
strip, under the M7 to M9 grid. The routed tile (run tile-route-6) is in
`doc/images/ssm_tile_route.png`, and both placements in `doc/images/`.

## Targets and results

The figures come from commit 60f678e (layouts of runs tile-route-6 and cluster-route-10). Each names the run that made it (see
`runs/runs.csv` and the records in `runs/`); sign-off runs are the `signoff` command's.

| Target | Specification | Tile (`ssm_tile`) | Cluster (`ssm_cluster`) |
|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 833 ps | at least 0 | +37.6 ps (signoff-tile-2) | -3.4 ps on 12 endpoints (signoff-cluster-3) |
| Hold slack at every corner | at least 0 | +13.4 ps (signoff-tile-2) | +4.1 ps in functional mode (FF); shift mode -80.5 ps on 2 endpoints from `scan_in` (signoff-cluster-3) |
| Throughput | 1.0 lane cycles per update | 1.0 at K = 1 and K = 4 (bench, workload run) | same bench |
| State latency | 8 + 4(K - 1) cycles | exactly 8 + 4(K - 1), asserted on every beat (bench) | same bench |
| Cells | about 38,000 a tile, 28,000 at the top, 330,000 as placed | 52,267 synthesized, 60,361 placed and routed (tile-route-6) | 13,239 synthesized, 50,290 placed and routed (cluster-route-10); 533,178 in all |
| Tile outline | square, 62% starting utilization | 118.80 um square, 61.85% placed with scan and taps (tile-route-6) | 8 tiles in a 2 x 4 array, 570.24 x 293.76 um |
| Channels between tiles | at most 10 um | | 9.94 um (floorplan check) |
| Routing layers | tile M1 to M6, top M1 to M7 | M2 to M6, no router violation (tile-route-6) | M2 to M7, no router violation (cluster-route-10) |
| SLVT cells | at most 25% at each level | 24.0% (tile-route-6) | 18.1% (cluster-route-10) |
| Static IR drop a rail | 3% at 1.25 times peak power, shared 0.6% tile, 1.8% top at peak | 0.30% VDD, 0.30% VSS (signoff-tile-2) | 0.73% VDD, 0.82% VSS from the bumps (signoff-cluster-3-ir); with the tile's, 1.29% and 1.40% at 1.25 times peak |
| Power at the workload | | 36.9 mW (signoff-tile-2) | 22.4 mW for the top's own cells (signoff-cluster-3) |
| Scan chains | 16 a tile of at most 800 flops | 16 of 565 flops, flushed (gate checks) | 136 chains of 94 to 601 flops through the cluster's ports, flushed |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 and 18 of 20 on the tile (signoff-tile-2) | 29 of 30 and 19 of 20 (bench runs) |
| Coverage | 90% of lines and branches | | 100% of lines, 99.3% of branches |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (signoff-tile-2) | not signed off (signoff-cluster-3: slack and electrical, see below) |

## Open items

What is not met or not done, with its figure where there is one:

- The cluster is not signed off. Its last whole run (signoff-cluster-3) passed 25 checks,
  DRC and LVS among them, and failed setup at SS by 3.4 ps on 12 endpoints of the operand
  port into the distributor's entries, shift-mode hold by 80.5 ps on two endpoints from
  `scan_in` into the first flops of the top's own chains (the flow's constraints repair no
  hold on the scan ports, and repairing it overflowed global routing in run
  cluster-route-8), and the slew of the `test_mode` net to the tiles (0.86 ns against
  0.32 ns, since its case analysis keeps repair off it). Its IR check could not run, as the
  bump points lay on the other rail's straps; with them mended, `--only ir` on the same
  layout passed (0.73% and 0.82%, run signoff-cluster-3-ir). Its `levels` check asked for the
  tile's own run on the rebuilt tile GDS; the tile's run signoff-tile-3 on that GDS gave
  SIGNOFF PASS again, and `--only levels` then passed. Each miss stands in `signoff/pending`.
- The cells as placed (533,178, runs tile-route-6 and cluster-route-10) exceed the statement's
  330,000. The tile synthesizes to 52,267 cells at two lanes against 38,000 planned, and the
  top to 13,239 against 28,000; the top's count after routing is mostly repair buffers,
  about 9,000 of them hold buffers on paths between the two clocks and on port paths.
- The tile's own mutant set leaves three survivors (signoff-tile-2 figures 27 of 30 and 18 of
  20, then 29 of 30 with the extended bench): an equivalent comparison, data presented while
  valid is low, which the interface leaves undefined, and the clock gate enable, which the
  ports cannot see. The cluster's set leaves the tile clock gate enable.
- The top's clock tree is about 640 ps deep at SS, since it is balanced against the tiles'
  own 250 ps. With 5% OCV on both sides and no common path, port paths lose about 70 ps to
  derating, and paths between `clk` and `axi_clk` carry hold buffers that later cost setup.
- The far tiles' operand rooms reach the distributor over about 450 um of wire in one cycle.
  A registered room at the top, with one more cycle of credit in the tile, would take the
  wire out of the path.
- Flat timing across the hierarchy (make flat-timing, run flat-timing-1 on the layouts of
  tile-route-6 and cluster-route-10) fails: setup at SS -18.3 ps from tile 0's egress into
  the state-out stage, functional hold -4.5 ps at SS and -8.1 ps at FF on the operand port
  (the port reference there counts the tiles' registers too), and shift hold -112.6 ps at SS
  from `scan_in` into the top's own chains. Paths inside the tiles pass (+30.3 ps setup).
- Not written yet: a script for IR drop over every tile instance at the top, and the grid
  note's IR figures per tile instance.
- Synthesis warns that `test_mode` reaches the reset of the skid stages by two paths
  (the reset synchronizer bypass), and that the AXI read mux gives X from power-up until
  the address register is loaded; the four-state reset check passes after reset.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, units, latency, clocks, resets, floorplan, power grid, scan |
| `doc/interface.rst` | ports, beat formats, handshakes, registers and collisions |
| `doc/design_review.rst` | the findings of the design review, with their fixes and tests |
| `doc/tile_budgets.rst` | the tile's port budgets, derived from the cluster floorplan |
| `doc/integration.rst` | notes for chip integration |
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
`views-ssm_tile` writes the tile's LEF, Liberty for each corner, netlist and SDC. Each stage
is rebuilt when the content of its inputs changes. `make gate-checks` runs the scan flush
and the four-state reset check on the final netlists, `make own-checks` the clock-tree and
SLVT checks, and `make flat-timing` flat timing across the hierarchy (about 40 minutes).
`make signoff` rebuilds both levels to GDS and runs the sign-off command on each and every
project check.

The test command, which CI runs, is:

    make ci

It runs the cluster bench under sign-off with coverage and mutants, the flow at full size
through routing and ECO at both levels with its own checks (unconstrained endpoints,
unmatched constraints, supplies, unrouted nets, router violations and slack against
`signoff/pending`), `signoff run --early` on each placed layout, the floorplan and scan
check, the scan flush and reset check, the clock-tree and SLVT checks, the equivalence
check of the last netlist against the RTL, and each of the project's checks on a bad input.
It takes about 40 minutes on four threads.
