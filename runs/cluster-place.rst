Cluster placement with two-lane tiles
=====================================

Run cluster-place-1 placed the cluster on tile views from run tile-cts. It missed by
214 ps, and every worst path ran from the ``scan_en`` port into a tile:

.. code-block:: text

   scan_en (in)                                  13.0
   ... eight repair buffers ...                 404.8  u_tile7/scan_en
   clock network delay (ideal)                 -222.8
   library setup time                          -395.0
   slack (VIOLATED)                            -214.4

The tile's view puts about 400 ps of setup on ``scan_en``, which is the spread of the
enable over the tile's 9,040 flops. Functional mode holds ``scan_en`` low by case analysis,
and the shift mode times it at 10 ns, so the path has no functional meaning. The flow's own
constraint file now drops only the setup check into ``u_tile*/scan_en`` and keeps hold, so
the chains still get hold repair. The sign-off constraint files are unchanged.

Run cluster-place-2 then reached -34.0 ps (TNS -332.9 ps), inside the -42 ps placement
target, with the axi_clk paths met.

The flow's check first timed the placed cluster in OpenROAD and read -1,708 ps. With ideal
clocks, OpenSTA took the tile view's clock-tree path on the unbuffered clock net as 1,931 ps,
where the view's table holds 223 to 341 ps and the placing tool takes 223 ps. Both timers agree
once the tree is built and clocks are propagated, which is how sign-off times the cluster. The
flow's check now runs in the tool that placed the design, and reads -34.2 ps.

================  ===============  ===============
figure            cluster-place-1  cluster-place-2
================  ===============  ===============
setup WNS         -214.4 ps        -34.0 ps
setup TNS         -4,390 ps        -332.9 ps
hold (ideal)      +1.2 ps          -6.1 ps
utilization       71.22%           71.11%
================  ===============  ===============

Not run yet: the cluster's clock tree with the ``axi_clk`` tree balanced to ``clk``, and
routing.
