S2: every spare pin within the router's reach
=============================================

In release 1.2 the ECO twice left violations at the pins of
``spare_8_oa21_0``, and only then was it seen that the routed base gave the
router no way in there. ``make spare-access`` now checks that for every spare
pin of each routed base: around each group it keeps the cells, the grid and
the other nets' wires as they are, gives each tied or open spare pin a net of
its own to a short free M3 stub nearby, and routes all of them at once on M2
to M4, as an ECO routes. A pin fails if the router finds no access point for
it or leaves a violation on its net. Flop clock, scan enable, scan input and
output pins count as reached where their net has routed wire.

On the top of release 1.2 the check failed::

    spare-access: FAIL spare_8_oa21_0/A2 at (204.525, 106.497) on M1: the router left violations at the pin: 1 Short on M2; its access point (204.525, 106.461) lies under _05698_ on M2
    spare-access: FAIL spare_8_oa21_0/B at (204.450, 106.511) on M1: the router left violations at the pin: 1 Short on M2; its access point (204.453, 106.497) lies under _07831_ on M2
    spare-access: FAIL 12 of 1512 spare pins cannot be reached in build/boomslang/final.def

The twelve pins were in groups 2, 4, 6, 8, 12 and 35. There were two causes.
The grid's via stacks from M2 to M7 under each strap hold M2 and M3 across
their width, and groups 2, 12 and 35 stood right beside them. And a spare pin
has no net of its own in the base, so the router treats the tracks over it as
free: at ``spare_8_oa21_0`` three nets took the M2 tracks over A2 and B, and
``spare_6_buf_0/Y`` lay under M2 runs of 7 to 13 um along the spine.

The fix is in the spare placement (``flow/spare_cells.tcl``). A group's gates
now stand fixed in runs, two sites apart, with a tap cell at each end of a run
and an M2 routing blockage in every gap, so that no other net's M2 wire can
run over a gate; no logic cell fits in a gap of two sites, and the taps keep
cells off the ends. The flops follow each run, also fixed, so repair no longer
sizes them up. Each group moves by whole sites until it keeps clear of the via
stacks, by 1.0 um at the top in two rows and 0.5 um in the partition in three.
Tried and dropped: pockets kept free around each group (repair put its
buffers in them), M3 caps along the group's rails (1,112 pins failed), and
gaps of three and four sites (repair put inverters in them, and four sites
gave the base route violations).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - with the fix
   * - spare pins that cannot be reached, partition
     - 0 of 504
     - 0 of 504
   * - spare pins that cannot be reached, top
     - 12 of 1,512
     - 0 of 1,512
   * - flow's final setup / hold, partition
     - +168.5 / +5.5 ps
     - +167.4 / +5.5 ps
   * - flow's final setup / hold, top
     - +82.8 / +3.1 ps
     - +81.5 / +3.0 ps
   * - global-route overflow at the top
     - 1,773 tracks, none over capacity
     - 1,764 tracks, none over capacity

The fix was also built with the spare points shifted by 54 to 162 nm, to get
other placements: all six shifted tops and four distinct partitions passed,
where with a clearance of 0.5 um at the top one shifted build lost two pins at
the crowded west end of the spine. The check's bad case draws seven M2
segments of another net over ``spare_8_oa21_0/A2`` in a copy of the top, and
fails there, naming A1, A2 and B of that cell.

Weaknesses: the check shows that every pin can be brought out to a nearby free
point with all spare pins routed at once, which is not a proof for every
possible ECO net; only each pin's preferred access point can be read, so the
note of the wire above it explains a failure but does not test it. The tap
cells that the groups add, 4 a group at the top and 6 in the partition, count
as physical cells.
