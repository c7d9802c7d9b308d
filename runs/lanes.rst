Lane count at the first synthesis
=================================

Runs tile-lanes4-synth, tile-lanes4-place and cluster-lanes4-place built the design with
four lanes a tile, as planned. The lane alone synthesized to about 16,000 cells and 1,736
flops, so the tile came to 94,390 cells and 15,399 registers, against an estimate of 38,000
cells and a ceiling of 76,000. Sixteen chains of at most 800 flops hold 12,800, so the
chains came out at 963 flops and the floorplan check failed them. The placed tile was
158.76 um square, which pushed the cluster to 729.22 x 373.68 um and the far tiles about
600 um from their strips.

Placed timing at the slow corner, before the clock tree:

.. code-block:: text

   tile     clk wns_ps -52.1 tns_ps -15928.2   (lane stage 1 from the issue register)
   cluster  clk wns_ps -563                    (scan ports at the functional clock, op_room
                                                to the distributor -235, state_out_ready to
                                                the far tile -192)

The specification allows two or four lanes. Two lanes halve the arithmetic, bring the tile
nearest the estimate, and leave the throughput figure unchanged, because the figure counts
updates per busy lane. The build value became ``LANES`` = 2.

===========================  ================  ================
figure                       four lanes        two lanes
===========================  ================  ================
synthesized cells            94,390            52,267
registers                    15,399            9,040
longest chain                963               565
tile outline                 158.76 um         118.80 um
placed utilization           61.35%            61.37%
placed setup WNS, tile       -52.1 ps          +20.3 ps
cluster outline              729.22 x 373.68   570.24 x 293.76
===========================  ================  ================

Two lanes are from runs tile-synth and tile-place. At two lanes a tile takes a state beat
every two cycles at K = 1, and the cluster bench measured 1.0000 lane cycles per update at
K = 1 and K = 4.

Not checked: the four-lane tile's random-stall run, which fails with a latency of 9 cycles
at K = 1 on the committed RTL (a backlog in the egress and the top's skid buffer after
``state_out_ready`` returns). Four lanes are not the build value, and that failure stays open
for anyone who builds them.
