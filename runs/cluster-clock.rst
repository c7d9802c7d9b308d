Cluster clock trunk, operand rooms and margins
==============================================

The cluster closed at +2.9 ps of setup (signoff-cluster-11). Its worst paths were the operand
port into the distributor and the far tiles' ``op_room``, which crossed about 450 um and then
fed five gate levels of the distributor's retire logic. The stock clock tree reached the top's
registers at 648 ps at SS (cluster-route-21), because it balanced them against the tiles'
own 250 ps, so port paths lost about 56 ps to OCV and every state port bit carried hold
buffers.

Rooms
-----

Each tile's rooms now land on registers in the distributor, and the tile counts one more
cycle of promises. A single registered room for every kind left the last pair beat of a pair
1 cycle of slack at K = 4 with three request or column beats ahead of it, and -1 with three
in every gap (``make room-model``), because those beats then waited for pair buffer space.
The tile therefore has a pair room and a queue room, and counts a released entry or popped
beat as free in its own cycle. The bench's dense operand order run then found a queue room
that fell for a cycle at each burst's first beat, and two K = 4 groups that started 8 and 6
cycles late (bench-cluster-2, 1.0039 lane cycles an update). A fifth queue entry, the credit
for the registered room, gives 1.0 (bench4). Copies of the RTL that count one pair promise too
few or leave out the new one overflow the pair buffer (bench-bad2, bench-bad3), and the queue
room run hangs on copies that under-count the queue (mutant-undercount-1, mutant-promise-1).

Clock trunk
-----------

The ``clk`` tree is a trunk of LVT BUFx16f stages from one root beside the multiplexer, with
tile branches up the channels and one branch to a tap in each group of the top's registers.
The tile's own tree became LVT, which cut its insertion from 264 to 195 ps at SS
(tile-route-7). Balanced on estimated wires only, the routed trunk put the groups up to
55 ps apart (cluster-route-22):

.. code-block:: text

   group tiles    8  mean 293.0   (pins; their registers about 498)
   group east  2156  mean 527.9
   group west  1489  mean 499.2
   group south_west 140  mean 473.3

The ECO now measures the groups on the extracted layout and adds or takes out delay buffers
at each tap until each is within 12 ps of the tile registers (cluster-route-23, +10.2 ps).

Margins
-------

Two trials showed where cells went. Without setup repair on the global routes, the ECO
needed only 110 resized cells where the route stage had added 5,406 buffers on the far tiles'
buses (cluster-route-24), but the ECO's own edits then lost 49 ps once routed on another pin
placement (cluster-route-28), so the route stage keeps its repair. A hold margin of 5 ps in
place of 15, against a residual of 1.7 ps (timer-correlation-1), took 1,370 hold buffers out
(cluster-route-25). With repair aimed at 0 before the ECO and 3 ps in it, the ECO ended at its
margin, +3.0 ps (cluster-route-29). Aimed at 10 ps before the ECO and 13 ps in it (the aim and
the 3 ps residual), placement kept its slack and the ECO ended at +20.7 ps with 4,300 fewer
cells (cluster-route-30). With the tile back at its frozen outline (tile-route-11), the same
flow gives +13.0 ps in the ECO (cluster-route-31), and sign-off reads +12.7 ps on the same
layout (signoff-cluster-13), 0.3 ps from the ECO's own figure.

Two floorplan trials were rejected. With the distributor's output registers left unfenced,
the placer put them in the channel between the rows, and the far tiles' state buses detoured
around them, 150 ps on one stage (cluster-route-26, -107.7 ps). Token output pins under each
column overflowed global routing at 153% above tile 0 (cluster-route-27). They now sit at the
south edge's east end.

Results
-------

=====================================  ===========================  ===========================
figure                                 before (cluster-route-21)    after (cluster-route-31)
=====================================  ===========================  ===========================
top registers' mean arrival, SS        648 ps (664 sign-off)        493 ps
top registers' mean arrival, TT        464 ps                       374 ps
top registers' mean arrival, FF        358 ps                       306 ps
OCV loss on a port path, SS            about 56 ps                  about 40 ps
``axi_clk`` against ``clk``            19.8 ps (shift SS)           2.8 ps SS, 22.0 ps FF
hold buffers at the top                10,077                       8,874
setup repair buffers at the top        7,957                        8,501
top's cells as placed                  35,326                       34,858
tile's cells as placed                 58,629                       58,733
cluster setup, sign-off                +2.9 ps                      +12.7 ps (signoff-cluster-13)
cluster hold, sign-off                 +10.0 ps                     +5.2 ps (signoff-cluster-13)
tile setup and hold, sign-off          +37.6, +13.4 ps              +27.7, +16.2 ps (signoff-tile-7)
=====================================  ===========================  ===========================

Insertion figures are ``make clock-insertion``'s (clock-insertion-1 before, clock-insertion-2
after); cell counts are ``make cell-classes``'s, counted as sign-off counts them.

Not met or not checked: the ``axi_clk`` tree tracks ``clk`` within 2.8 ps at SS but 22.0 ps at
FF, since its delay chain is cells and the ``clk`` trunk long wires, and the ECO balances at
SS only; it passes the 30 ps check. The hold buffers fell by 12% only, since most sit on the
state ports, whose hold budget is 0 ps against the mean arrival. The top's insertion stays
above 450 ps because the multiplexer, the trunk to the far tile pins and the tile's own tree
add up to it.
