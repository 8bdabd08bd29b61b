C1: the area-reduced derivative
================================

The derivative of the 1.1 GHz block was built from the frozen tree with the
ECO's patch, in the released arrangement at 89.856 x 92.340 um per partition
and 371.088 x 212.220 um for the top, and signed off in whole runs with
``--record`` at commit dec6697::

    SIGNOFF PASS search_partition_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boomslang_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs took about 1,530 s (partition, 6 jobs) and 1,600 s (top, 8 jobs).
The goals pass::

    die_area_um2  8297.3 (at most 8300)      power_mw  31.773 (at most 32.4)
    die_area_um2  78752 (at most 79500)      power_mw  258.74 (at most 265.5)

In the first pass of ``make compact-checks`` only ``figures`` failed, on the
derivative's pin tables, which were not yet in ``doc/``; the grade's drop-in
comparison also ran among them by mistake, and passed on the grade. With the
tables in ``doc/`` and the comparison kept to the grade, ``figures`` passed,
and all 15 own checks of the derivative passed in F7.

Judged before routing
---------------------

The first build of the partition through global routing, read before any
detailed route, against the released partition:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - released
     - derivative
   * - utilization at global placement
     - 59.8% (target 0.65)
     - 76.1% (target raised to 0.77, then set to 0.82)
   * - first routes over the reserve
     - 1,774 tracks on 1,113 edges
     - 3,897 tracks on 1,579 edges
   * - after global routing
     - 8 tracks, none short
     - 2 tracks, none short
   * - setup after the tree and after global routing
     - +164.1 and +160.8 ps
     - +140.2 and +151.5 ps
   * - hold buffers of the tree stage
     - 178
     - 104

The router's first pass found twice the crowding, but its repair passes
resolved it fully, and the 256 read bits and the lanes' hold buffers did not
bind: the detailed route had no violation and setup kept +157.7 ps. The top,
read the same way, had 3,122 tracks over the reserve and none short, with its
tightest gcell at 114% of what detailed routing fills by the west column, and
routed clean too, so the spine kept its 84 rows. No goal needed a second
attempt.

Spare groups
------------

The first global placement made 6 spare groups in the partition, against the
released 12, because the groups are spread over the lanes' bounding box at a
20 um pitch and the centre is 9.2 um narrower. The count is now a setting of
each level (12 and 36) that placement and ``make spare-cells`` hold, and the
derivative fixes a grid of 3 x 4 groups in the partition and 17, 17 and 2 at
the top. Every spare pin of both levels can be reached (504 and 1,512).

Hold
----

Sign-off's timing alone (``--only slack,electrical,clocks``) on the first
routed layouts read::

    hold/func/FF 0.002967 ns, u_write_path.current_beat_data[125]$_DFF_P_/QN to u_current_right.u_macro/wd_in[61]
    hold/func/FF 0.002159 ns, cur_data[43] to u_cur_buffer.out_data[43]$_DFF_P_/D

Both passed, but thinner than the flow's own figures (+5.5 and +6.1 ps). The
partition's ECO stage now repairs to 7 ps (2 more hold buffers; sign-off then
+3.9 ps, the next SRAM data pin), and the top's to 14 ps, the grade's margin,
since flat timing reads the input ports' hold below the top alone (679 hold
buffers; sign-off +8.5 ps, flat +4.6 ps in the partition).

The released builds unchanged
-----------------------------

The shared stage scripts changed (the spare count and grid settings), so the
1.1 GHz partition and top, the ECO, and both levels of the 1.25 GHz grade
were rebuilt from synthesis in scratch folders. Every stage database, the
final DEF, netlist and SPEF of each equal the signed-off files byte for byte;
the GDS files differ only in their header's date. Their sign-off runs of
release 1.4 (P10, T10, E3, G3) therefore stand for these layouts.

Not run
-------

The derivative's partition was not tried in another arrangement, since the
released one routed clean at the first attempt.
