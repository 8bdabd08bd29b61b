P8, T8: both levels rebuilt with spare cells
============================================

Release 1.1 had no spare cell at either level, so a functional fix after the
masks would have needed every mask again. Both bases now carry groups of
spare cells, placed after global placement by ``flow/spare_cells.tcl`` and
legalized with the rest (see *Boomslang-ME design specification*, Spare
cells). The RTL and the constraints are unchanged, and synthesis gave the
same netlists byte for byte.

The first top build stopped twice, both times on a check:

* Global placement put a buffer (``rebuffer2098``) between the port
  ``scan_in[14]`` and its port buffer, and the stage's check that every port
  keeps its buffer stopped it. The port nets are now held untouched through
  global placement, as the port buffers already were.
* Stitching gave a spare flop's new scan output net a name taken from the net
  count, which an earlier net already had, so the net could not be made. Each
  such net is now named after its flop.
* Repair then sized 20 of the 72 spare flops up to drive their chains, and
  the count by master reported them lost. The count now goes by the cell's
  role in its group, which its name carries, since a sized-up spare flop is
  still a spare flop.

The count was then seen to fail on a real loss. With the chain sweep's guard
for ``spare_*`` taken out, the clock tree stage stopped on the first spare
that it tried to remove, because the spare gates are kept::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_0_inv_0

With the keep marks taken off as well, the sweep removed 48 spares and the
stage's count stopped it::

    scan: 2 segments, 3794 flops, 2476 scan inputs moved, 50 buffers removed
    layout: FAILED: spare cells lost: inv 0 of 24, buf 0 of 12, hold 0 of 12

Both were scratch copies of the clock tree stage of the partition; the
committed stage keeps every spare. ``make spare-cells`` counts the spares in
every stage's DEF of both levels and fails on a copy of the top's final DEF
without ``spare_0_hold_0`` (``lost hold 35 of 36``).

The partition's whole run first failed on ``record`` alone, since its setup
slack had moved by more than 2% of the period. Its slack figures were
recorded with ``--only slack --record``, and the second whole run passed. The
top's whole run likewise failed on ``record`` alone (cell area, setup slack
and wire length), and those figures were recorded with ``--only
placement,routing,slack --record``. The layouts are those of commit dfc4356;
the partition's was built before the count's check for cells named as spares
but not in the plan was added, which changes no cell. Run F4 rebuilt both
with the committed scripts.

::

    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 3776.5, recorded as 3678.3 (within 73.6)
            fail setup_slack_ns: 0.08901, recorded as 0.11915 (within 0.0182)
            fail wire_length_um: 3.2441e+05, recorded as 3.1279e+05 (within 6.26e+03)
    SIGNOFF FAIL boomslang (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Cost of the spares against release 1.1 (F3)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - partition 1.1
     - partition P8
     - top 1.1
     - top T8
   * - spare cells (groups)
     - 0
     - 168 (12)
     - 0
     - 504 (36)
   * - placed standard cells, sign-off
     - 14,233
     - 14,231
     - 19,255
     - 20,187
   * - standard-cell area, sign-off
     - 2,540.8 um2
     - 2,554.0 um2
     - 3,678.3 um2
     - 3,776.5 um2
   * - leakage at TT, sign-off
     - 0.793 mW
     - 0.794 mW
     - 0.048 mW
     - 0.049 mW
   * - setup at SS, sign-off
     - +146.3 ps
     - +172.5 ps
     - +119.2 ps
     - +89.0 ps
   * - hold at FF, sign-off
     - +6.0 ps
     - +3.0 ps
     - +2.9 ps
     - +2.8 ps
   * - flat timing, setup and hold
     - 
     - 
     - +119.1, +4.8 ps
     - +89.0, +2.8 ps
   * - global route, tracks over the reserve
     - 6, none over capacity
     - 2, none over capacity
     - 1,036, none over capacity
     - 1,773, none over capacity
   * - scan chains
     - 2 of 1,885
     - 2 of 1,897
     - 16 of 2,273 to 2,275, one of 90
     - 16 of 2,289 to 2,292, one of 90
   * - static drop, sign-off, VDD and VSS
     - 0.66%, 0.58%
     - 0.72%, 0.50%
     - 0.55%, 0.61%
     - 0.57%, 0.68%
   * - static drop, flat check, worst cell, VDD and VSS
     - 
     - 
     - 1.08%, 1.00%
     - 1.21%, 0.97%
   * - power on the workload (estimate)
     - 31.9 mW
     - 32.0 mW
     - 258.9 mW for the block
     - 260.9 mW for the block

The spares are 1.2% of the partition's standard cells and 2.5% of the top's.
The partition's starting utilization is taken at the floorplan, before the
spares exist, and stays 51.9% of the 3,945 um2 outside the macros and halos;
its spares add 21 um2 there, which would make it 52.4%. In the partition about
170 fewer repair and hold buffers came out of the new placement, so the
placed count hardly moved. At the top, besides the 504 spares, hold repair
placed 1,471 buffers instead of 1,172 and timing repair 1,475 instead of
1,416. Where the extra hold buffers sit was not traced.

The top's setup margin fell from +119.2 to +89.0 ps. Its worst path now runs
from ``u_ring_node.request_address[0]`` into
``u_register_file.read_data[11]`` under the 909 ps maximum delay of the
ring-to-core crossing, and the next from ``recon_valid`` into the recon skid
buffer's clock gates at +92.5 ps. The hold margins stay thin: +3.0 ps in the
partition, at a write-path flop into the right current-store macro, and
+2.8 ps at the top. Global route at the top has 737 more tracks over the
reserve and none over capacity, and detailed routing ended with no violation
at both levels.
