Power window
============

The specification sets the IR target at the peak power of the bench's sustained workload run.
That run has a K = 1 phase of two heads and a K = 4 phase of a head and a group, and sign-off's
power check counted activity over the K = 4 phase alone. The bench now prints a window for each
phase (``power_k1_start_ns`` and ``power_k1_end_ns``, ``power_k4_start_ns`` and
``power_k4_end_ns``), from the first acceptance of the second group of the phase on the latest
tile to that of its last group on the earliest tile, and the power check was run over each.

Each run is sign-off's power check alone (``--only power``) on the layouts of commit d7ce827,
from a copy of the level's configuration with only the window changed. The cluster counts each
tile with the power of the tile's own run. By default it takes that from the tile's last
complete sign-off report on the same GDS, which counts the K = 4 phase, so the copies for the
cluster set ``power.macro_mw`` for the tile to the tile run of the same window.

.. code-block:: text

   power-k1-cluster  note: activity is counted from 142.6 to 1637.1 ns of the run's 5627.83
                     figures: power_mw=323.85
   power-k4-cluster  note: activity is counted from 2170.9 to 5160 ns of the run's 5627.83
                     figures: power_mw=316.83

=========  ======  ================  =========  ================
level      window  ns from, to       power      run
=========  ======  ================  =========  ================
tile       K = 1   142.6, 1637.1     36.04 mW   power-k1-tile
tile       K = 4   2170.9, 5160.0    36.65 mW   power-k4-tile
cluster    K = 1   142.6, 1637.1     323.85 mW  power-k1-cluster
cluster    K = 4   2170.9, 5160.0    316.83 mW  power-k4-cluster
=========  ======  ================  =========  ================

The tile draws 1.7% more at K = 4, mostly in its combinational logic (15.05 against 14.21 mW).
The top's own cells (the cluster's power less its macro power) draw 35.50 mW at K = 1 against
23.64 mW at K = 4. At K = 1 the state buses carry four times the beats a cycle that they carry
at K = 4. The top's difference outweighs the tiles' (8 x 0.61 mW), so the cluster draws 2.2%
more at K = 1.

The tile's window therefore stays on the K = 4 phase and the cluster's moves to the K = 1
phase. Since each tile counts with its own run, the cluster's check then adds the tiles' K = 4
power to the top's K = 1 power, about 328.7 mW by the figures above (not yet run). That is above
either measured window and leaves no level below its own peak.

The first two runs on the cluster stopped before simulation, because the bench did not build
(``Pin not found: 'op_room'``): the cluster's layout then in the build predated the tiles'
pair and queue rooms. All four runs were repeated once both layouts were rebuilt. IR drop was
not run on either window, and no sign-off run has yet used the new windows.

The bench in all four runs is the same, with the window figures above. The tile's RTL changed
in the working tree during the runs, so power-k4-cluster, which simulates the tiles as RTL, was
repeated in an export of commit d7ce827 with that bench. It read 316.83 mW both times.
