T1: top placement and the spine height
======================================

The top was floorplanned around views of the placed partition (98.98 x
92.34 um), with the four reference columns in two rows, 3.4 um channels and
the top's logic in the spine. The die is 408.7 x 212.2 um, 1.93:1.

The spine height was set from global-route congestion after the clock tree and
hold repair, not from cell area. The busiest east-west cut, at the west
column, carries 553 to 678 nets depending on the cut, slightly above the
plan's 420 to 620.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spine rows
     - global route
   * - 44 to 48
     - overflow at placement
   * - 64
     - 82 gcell edges over their real track count after the tree and hold
       buffers, at the west column cut
   * - 84 (22.7 um)
     - none over capacity; 1,473 tracks over the 25% reserve for detailed
       routing

The crowding came from the weighted-prediction estimator's adders. Two spare
sites per cell in global placement cut the reserve overflow from 2,314 to
about 1,450 tracks.

Timing at SS: placed -3.1 ps (TNS -4.4 ps), after the tree +47.1 ps, at
global route +56.1 ps; hold at FF +10.0 ps. The placed miss was a 280 um path
from ``recon_tag[2]`` on the south edge to the recon skid buffer, which the
placer had put mid-spine because it feeds all four columns. No path across the
spine misses; the longest, from the recon buffer to the column-3 register
(304 um), has +465 ps.

Hold repair added 4,226 buffers, about 3,000 of them on scan-in paths at FF,
which took the top's cells from 19,106 to 30,494. That count is followed up in
the routed run.
