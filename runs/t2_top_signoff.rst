T2: top level to GDS and its first whole sign-off
=================================================

The top was rebuilt on the routed partition's views, clocked along the spine,
routed on M1 to M7 and streamed with the partition GDS merged as instances.
The first builds added 4,226 hold buffers, about 3,000 of them on scan-in
paths at FF. Three causes were found and removed:

* The scan-enable input delays use ``-add_delay``, so reading the SDC again
  after the tree left the pre-tree delays beside the new ones, a false
  -265 ps hold miss on about 2,000 scan-enable pins. The tree stage now
  removes them first.
* The chains had been stitched before the tree, so neighbours sat on
  different gated branches. The tree stage reorders each chain segment along
  the tree; shift-path ends under the hold margin fell from 563 to 135.
* Hold repair padded ends that already met, and repair buffered nets over the
  partitions against crosstalk, which no limit asks for (about 7,200 buffers).
  Both were turned off in the tool settings.

A first chain reorder moved a buffer that also drove functional logic; the
sign-off ``equiv`` and ``rtl`` checks caught it, and the fixed netlist proved
equal.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - stage
     - setup at SS
     - hold at FF
     - hold buffers added
   * - placement
     - +97.4 ps
     - 
     - 
   * - clock tree
     - +43.7 ps
     - +6.1 ps
     - 514
   * - global route
     - +97.6 ps
     - +6.1 ps
     - 517
   * - detailed route
     - +100.5 ps
     - -5.6 ps
     - 
   * - ECO
     - +100.5 ps
     - +3.6 ps
     - 1
   * - sign-off
     - +106.1 ps
     - +1.75 ps
     - 

Detailed route ended with no violation and no signal on M8 or M9. The whole
sign-off run passed every check but two. ``record`` had no row yet, and
``ir`` failed::

    drop/VDD  8.0433 % (at most 1.5), 56.3 mV at u_partition_4 (255.582, 49.593)
    drop/VSS  9.1546 % (at most 1.5), 64.1 mV at u_partition_4 (255.582, 49.977)

The top grid had been sized for the top's own 4 mW, but the run counts the
eight partitions' 363.8 mW (an estimate on the typical-only SRAM views), each
as one load at its centre. The next run widens M8 and M9 to the layers'
largest strap width of 2 um at a 10.8 um pitch per rail, and feeds each rail
from a bump every 43.2 um along rows 53 um apart.
