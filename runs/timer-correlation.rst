Timer correlation between the ECO and sign-off
==============================================

The ECO repaired the layouts on timing that differed from sign-off's by up to 30 ps on one
endpoint. Run timer-correlation-1 compared the two on the layouts of tile-route-6 and
cluster-route-21, endpoint by endpoint, against the sign-off runs signoff-cluster-12-slack and
signoff-tile-6-slack (``signoff run --only slack`` on the same layouts). The ECO's side is a
session of the layout tool with the ECO's own set-up (both corners, the flow's constraints,
the last extraction), and sign-off's side was also repeated in OpenROAD with the sign-off
settings, which gave sign-off's slack on every endpoint to 0.01 ps.

Causes
------

The extraction differs. The ECO reads the layout tool's own extraction, and sign-off extracts
with OpenROAD, with the cut resistances of the kit's rules set on the technology layers, whose
LEF gives none. Over the 38,172 nets of the cluster the flow's capacitance was 6.1% higher in
total (median net +12%), and its resistance 1.0% lower. The tile's was 10.6% higher (median
+16%) and 2.0% lower. The top's clock trunk is the exception: on its wide wires the flow found
less coupling (18.3 against 20.7 fF on ``clknet_3_0_0__05645_``), so the flow's clock reached
the tiles early.

=====================  ==================  ==================
late arrival at SS     flow (ps)           sign-off (ps)
=====================  ==================  ==================
``u_tile0/clk``        426.3               448.2
``u_tile3/clk``        431.1               442.4
``u_tile7/clk``        422.3               434.0
=====================  ==================  ==================

With the SPEF files swapped, each timer gave the other's arrivals to within 0.3 ps, so the
timers agree and the extraction decides. The layout tool's extraction does not change with
the cut resistance or the process corner set, but OpenROAD's extraction of the flow's own DEF
with sign-off's settings gave sign-off's SPEF byte for byte at both levels.

The port budgets count from another register. The ECO reads the constraints before any
extraction, so ``at_mean_arrival`` picks the register nearest the mean on estimated wires, and
with two corners loaded it picks the one nearest at both. The flow's constraints named
``u_state_out.skid_data[105]`` and ``u_axi.axil_rdata[17]`` where sign-off's slow corner named
``u_state_out.skid_data[984]`` and ``u_axi.strobe[0]``. On sign-off's SPEF the flow read the 2,047
cluster endpoints within 50 ps of failing 2.3 ps better than sign-off (median). The
constraints read after the SPEF gave +0.2 ps (at most +0.5) with the slow corner alone, and
+1.8 ps (at most +2.1) with both corners.

No difference was found in the corners and libraries (the same SS and FF files of LVT, RVT
and SLVT), the derates (0.95 and 1.05 on cells and nets), the clock uncertainty, the tile's
views (sign-off reads the same Liberty files from ``build/ssm_tile/views``) or the pin
capacitance. The wire settings for estimates (``set_wire_rc -clock``) reach no net once every
net is annotated. The flow's constraints differ from the functional mode only on scan paths,
and moved none of the 2,047 endpoints above; at the tile they leave scan inputs up to 417 ps
better, all with over 160 ps of slack.

Fix
---

The ECO now extracts the layout as sign-off does. Each time it read an extraction, it writes
the layout as DEF, runs OpenROAD's extraction with sign-off's settings on it
(``flow/steps/extract.tcl``), reads the SPEF at both corners, reads the constraints again so
that the port budgets count from the register nearest the mean on these wires, and reads
the SPEF once more. The final ``eco.spef``, and with it ``final.spef``, the tile's views and flat
timing, then come from that extraction too.

Slack on the same endpoints, sign-off against the ECO's timing before and after the change
(the flow's session on the current layouts; the sign-off column is from the sign-off runs):

================================================  ========  =========  =========
endpoint                                          sign-off  flow then  flow now
================================================  ========  =========  =========
cluster setup, SS (ps)
``u_distributor.entry_data[21]``                  2.9       8.2        4.7
``u_distributor.op_ready``                        3.5       8.4        5.3
``u_distributor.entry_kind[0]``                   3.6       8.4        5.4
``u_state_in.tile_data[109]``                     12.6      18.8       14.4
``u_state_out.state_out_data[200]``               16.4      20.5       17.8
``u_status.cycle_count[31]``                      23.6      27.5       23.5
``u_distributor.pending[5]`` (room of a tile)     24.0      22.6       23.6
cluster hold, FF (ps)
``u_state_out.skid_data[835]`` (scan input)       13.9      16.4       13.9
``u_distributor.write_pointer``                   14.7      4.7        12.7
tile setup, SS (ps)
``lane_slice[0].u_lane.loop1_shift[11]``          37.6      29.9       37.2
``lane_slice[0].u_lane.sum1_product[50]``         42.7      36.1       42.5
``u_egress.queue_used[3]``                        69.4      63.6       70.0
tile hold, FF (ps)
``u_ingress.input_data[2]``                       13.4      16.8       12.9
================================================  ========  =========  =========

Over all endpoints, flow minus sign-off (positive where the flow reads better):

=======================================  ====================  ====================
endpoints                                then                  now
=======================================  ====================  ====================
cluster setup, 2,047 within 50 ps        -12.6 to +30.4        -6.7 to +2.1
cluster hold, 5,983 within 50 ps         -13.3 to +3.4         -9.1 to +1.7
tile setup, 34 within 50 ps              -9.4 to -3.0          -0.7 to +0.1
tile hold, 15,095 within 50 ps           -0.4 to +4.6          -9.9 to +0.4
=======================================  ====================  ====================

The "then" hold ranges cover only the 1,000 worst endpoints of each clock that the session
listed. Once a path is within 148 ps of failing at the cluster and 70 ps at the tile, the
flow reads it at most 2.1 ps and 0.7 ps better than sign-off. Further up, ``axi_clk`` paths
at the cluster read up to 8.7 ps better, from the same choice of register.

Margins
-------

The ECO's setup margin only has to cover what the flow reads better than sign-off. It goes
from 20 to 3 ps at the cluster and from 0 to 1 ps at the tile, the residuals rounded up. The
patch's last repair, aimed at 8 ps because the flow read the far tiles' rooms about 4 ps
better than sign-off, now aims at the same margin. The hold margin stays at 15 ps. The hold
residual is at most +1.7 ps, but flat timing found hold in a tile 4 to 6 ps worse than the
tile alone.

Not checked
-----------

The ECO was not run again with these changes, so neither the repaired layouts nor their
sign-off slack exist yet. The margins do not cover any slack that the routing of the ECO's
own edits takes away. The earlier cluster run that read -203 ps in one timer and -69 ps in
the other has no database left, and was not reproduced. The slack was compared in the
functional mode only. The TT corner, which the ECO does not load, was not compared.
