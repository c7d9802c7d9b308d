Tile port budgets
=================

Every tile port connects to a register in the cluster top or to a cluster port, so each budget is the delay
that the top spends outside the tile, counted from the mean clock arrival at the registers. The tile is
timed against these budgets on its own, and the cluster is timed with the tile's views, so the two levels
together give a full cycle to each path between a top register and a tile register.

The figures follow the floorplan of the cluster. The top's registers sit in the west, east and south strips,
and the farthest tile lies about 450 um from the strip that serves it, counted along the channels and the M6
band over the nearer tiles. Repeaters for the long wires sit in the channels. The budgets hold while the farthest tile stays
within that distance. At ``LANES`` = 2 the tile is 110.16 um a side and the far column of tiles starts
about 360 um east of the nearest column (run r15-build-1), against 386 um at release 1.0, so the operand bus reaches the
middle of the far tile's west edge within the 450 um that the budgets assume.
At ``LANES`` = 4 the tile was 158.76 um a side (run tile-lanes4-place), the far column started about 520 um from the
west strip, and the cluster failed setup by 563 ps (run cluster-lanes4-place), mostly on these long wires and on the
scan ports. The planning figures at the slow corner, with the 5% derate, are:

=====================================  ================
Item                                   Value
=====================================  ================
repeated wire on M6 and M7             60 ps per 100 um
clock to output of a top register      70 ps
setup of a top register                45 ps
fan-out to the eight tiles             25 ps
skew between the top and tile trees    30 ps
=====================================  ================

An input budget is the launch, the wire, any fan-out and the skew. An output budget is the wire, the setup
and the skew. Hold budgets are 0 ps throughout.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Far end in the top
     - Wire
     - Budget
   * - ``state_in_valid``, ``state_in_data``
     - state-in stage, west strip
     - 450 um, 270 ps
     - input 370 ps
   * - ``state_in_grant``
     - ``state_in_ready`` register, west strip
     - 450 um, 270 ps
     - output 345 ps
   * - ``op_valid``, ``op_kind``, ``op_data``
     - distributor, west strip, shared by all tiles
     - 450 um, 270 ps
     - input 395 ps
   * - ``op_pair_room``, ``op_queue_room``
     - room registers of the distributor, west strip
     - 450 um, 270 ps
     - output 345 ps
   * - ``state_out_valid``, ``state_out_data``
     - state-out skid buffer, east strip
     - 450 um, 270 ps
     - output 345 ps
   * - ``state_out_ready``
     - state-out skid buffer, east strip
     - 450 um, 270 ps
     - input 370 ps
   * - ``out_valid``, ``out_data``
     - output pipeline, south strip
     - 300 um, 180 ps
     - output 255 ps
   * - ``out_ready``
     - output skid buffer, south strip
     - 300 um, 180 ps
     - input 280 ps
   * - ``rst_n``
     - reset register of the tile, south strip
     - 380 um, 230 ps
     - input 330 ps
   * - ``cfg_clock_gate_enable``
     - clock gate enable register, south strip, shared by all tiles
     - 380 um, 230 ps
     - input 355 ps
   * - ``sts_busy``, ``sts_beat_done``, ``sts_kind_error``, ``sts_format_error``
     - status registers, south strip
     - 380 um, 230 ps
     - output 305 ps
   * - ``scan_in``, ``scan_out``
     - cluster scan ports
     - none
     - half the core clock, 416.7 ps
   * - every port in scan shift
     - none
     - none
     - a fifth of the scan period, 2000 ps

In functional mode ``scan_en`` and ``test_mode`` are held low, and in scan shift both are held high, so
neither has a budget. The sign-off modes keep the budgets above. The flow's own constraints time the scan paths at the
core clock with ``scan_en`` free, so that they get hold repair, and there the scan ports carry no external delay,
because the shift mode times them at 10 ns and the whole core clock period goes to the wires that cross the
cluster. Inside the tile each input budget leaves at least 413 ps to the first register, and
each output budget at least 463 ps from the last register, after the 25 ps setup uncertainty.
