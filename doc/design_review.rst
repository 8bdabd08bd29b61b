Design review
=============

The plan was reviewed before any design work by reviews that had only the
requirements and the plan, and again after the interface was specified. Each
review worked concrete cases through the plan and reported only faults that it
could show with a failing case. The table gives each fault, its severity, the
fix, and the bench run or flow run that covers it. Bench runs are named by
their plusargs (see *Boomslang-ME verification plan*).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At a row start, a reload of three blocks counted as one update gave 119
       updates for 120 searches in a row, so the next row's reload was released
       while the last macroblock still read its slots. Counting each block as
       an update instead deadlocked.
     - high
     - A window update is all that one macroblock needs: 93 beats at a row
       start, 31 after that, each ending with ``last``.
     - ``test=rows``, ``test=workload``
   * - 2
     - With packets (channel 1, m) then (channel 0, n), a sender that put
       update (channel 0, n+1) ahead of update (channel 1, m) held the recon
       stream for a search that needed the held update. Both streams stopped.
     - high
     - The sender contract in the interface specification: updates in the
       packet order of the macroblocks that they serve. The bench's sender
       asserts it.
     - sender assertions in every run; ``test=stress``
   * - 3
     - At a row start, 1,024 reads + 128 reload beats + 16 rows + 28 cycles
       of turnaround gave 1,196 cycles, 1,100.8 on average over a row of 120.
     - high
     - Line 31 is never read and is not sent; the turnaround is capped at 16
       cycles. Steady state is 1,087 cycles.
     - ``test=workload`` (``FIGURE cycles_per_mb``)
   * - 4
     - A write reaches the partition when the read address register already
       holds the next read. Dropping that read loses one row of one candidate
       group on every write, and the SADs are silently wrong.
     - medium
     - The colliding read is cancelled and issued again in the next cycle.
     - ``test=stress``; latency simulation (``make latency``)
   * - 5
     - Partitions leave reset some cycles after the top. A local best sent
       just before a reset reached the merge after it, and every later result
       of that reference was one macroblock off.
     - medium
     - The top's core logic stays in reset until the last stage of the
       partitions' reset pipeline has released.
     - ``test=resets``
   * - 6
     - With six or seven candidates per cycle the search takes 1,536 or 1,280
       reads; with nine or ten it still takes 1,024.
     - medium
     - ``CANDIDATES`` is 8.
     - trial synthesis cell count in runs/
   * - 7
     - In a flat area every half kept its first candidate, eight lines up, at
       a cost of 14 lambda instead of 2 lambda.
     - medium
     - Equal SADs are decided by the distance from the predicted vector of the
       partition's reference, then by search order; partitions have a
       ``reference`` strap.
     - ``test=texture``
   * - 8
     - A column of three macros is 105.6 um tall in a partition planned as
       106 um, leaving no room for halos.
     - medium
     - The halos are set explicitly and the partition height follows from
       them.
     - floorplan check in CI
   * - 9
     - The last macroblock row of a 540-line field holds 4 padding lines.
       Adding them to the current sum raised the weight one step for about
       half of all ratios.
     - low
     - Both sums cover only the field's lines; the field height is a register.
     - ``test=weights``
   * - 10
     - All partitions idle. The sender delivers a channel's row-start update
       and then the one-block update of the second macroblock, which goes to
       the free fourth slot, before the first packet. The plan's gate held
       that update until the first macroblock was searched, so the recon
       stream stopped, and the first packet never came.
     - high
     - ``recon_tag`` gains a ``start`` bit on the first beat of a row-start
       update. Only row-start updates wait for every search; a one-block
       update may run one macroblock ahead. The sender contract adds that a
       packet is never held back behind a later macroblock's window beat.
     - ``test=rows``
   * - 11
     - A core reset while the sender held the ``last`` beat of an update: the
       beat was accepted after the reset and counted as a whole update, so
       every later packet was paired with the wrong update and the results
       were wrong with no error.
     - medium
     - After a core reset, the top discards each partition's and channel's
       beats until one with ``start``, and the sender restarts each channel at
       a row start.
     - ``test=resets``
   * - 12
     - The bump map of release 1.0 cannot be built. With 16 um pads, VDD and
       VSS bumps in a row alternate 16.2 and 27.0 um apart, leaving 0.2 um
       between pads, and each pair over a partition's centre stands 5.4 um
       apart at one height, so its pads overlap. Every drop figure rested on
       it, and no VSS bump fitted east of x = 372.5 um.
     - high
     - A feed point is a bump: a 16 um square pad on an M9 strap of its rail,
       pad centres at least 27 um apart in x or in y. The map is laid out
       again on that rule, in staggered rows 27 um apart, and reaches the
       east end.
     - ``make check-feed-map`` (fails on the release 1.0 map); flat drop and
       the sign-off run's ``ir`` on the new map
   * - 13
     - M7 straps laid relative to each partition, with the die-wide pattern
       elsewhere, leave most of the south port band without an M7 strap up to
       M8, since the die-wide straps sit at a different offset from each
       column's origin. About 200 um of band would hang on the M1 and M2
       rails, and the router's supply check would still pass.
     - high
     - The M7 strap pitch is 11.376 um, a ninth of the column pitch, so one
       die-wide pattern lands at the same offset on every partition and every
       column keeps its straps through the band, the rows and the spine.
     - ``make supply-grid`` (fails on an M7 strap that reaches no M8 strap);
       flat drop at the cells
   * - 14
     - The top's own M9 supply pins are whole straps. A tool that loads the
       block at the middle of each pin shape, as the sign-off command loads a
       hardened block, puts the load about 26.6 um from the nearest bump row.
     - medium
     - The top's M9 pin shapes are the bump footprints of the feed map and the
       rest of each strap is obstruction. The integration notes state the
       partition's pin pattern for a chip that takes a partition apart.
     - hand-off load check (pins against the feed map); integration notes
   * - 15
     - With short pin shapes, a rail's 153 shapes form one pin, so the router's
       supply check passes when a single shape is joined. A top grid on a
       12 um pitch would land 17 of the 153 V6 arrays that the partition's
       drop figure assumes and pass every other check.
     - medium
     - A script on the top's DEF fails on a pin shape without a full V6 array
       and on an array without a pin shape. The integration notes say that
       the partition's figure holds only with every array.
     - ``make supply-grid`` in ``make signoff`` and in the hand-off check,
       seen to fail on a copy with the partitions shifted

   * - 16
     - Spares removed or the stage stopped. Stitching follows global placement
       in the same stage, so the spare flip-flops must be connectable there,
       but a cell marked to be kept refuses new connections and stops the tree
       builder. After the tree, the sweep behind the chain reordering removes
       every buffer and inverter without a load, which takes each group's
       inverters, buffer and hold buffer, and stops the stage where they are
       marked.
     - high
     - Every stage that removes unloaded cells leaves ``spare_*`` alone. The
       spare gates are kept from repair once their ties and supplies are
       connected, and the spare flip-flops are never marked. The ECO script
       releases the cells that it rewires.
     - count of spares by role in every stage of both levels, seen to fail on
       the clock tree stage with the sweep's guard and the marks taken off;
       ``make spare-cells``
   * - 17
     - A base built from the RTL with the change taken back out breaks the
       rule that an ECO leaves the frozen sources as they are, and cannot be
       signed off: with the new register file in ``rtl/`` the base's RTL check
       reads 0x0041 where the base gives 0x0001, and a synthesis that finds
       modules through the source folder takes the new register file into the
       base without notice.
     - high
     - The sources stay frozen. The change is a patch that the build applies
       to a copy, and synthesis and the simulator take their source folder
       from a variable. The ECO has its own sign-off configuration with the
       top's limits, a frozen-layout table and its own targets.
     - whole sign-off runs of both bases and of the ECO; ``make overrun-test``
       (fails on the frozen sources, passes on the copy)
   * - 18
     - The router moves neighbouring wires and clock trunks when it reroutes
       the nets that a patch touches. The patch lies by the register file,
       where the spine is crowded and the core clock runs, and the frozen
       keys for cells, ports, pins, outline and clock tree compare no wires,
       so clock wiring could move under +2.9 ps of hold slack unseen.
     - medium
     - Only the patch's nets are routed. Every other net is held as special
       wiring from the base's DEF while they route, and the frozen-layout
       table lists every layer that the patch does not need, the clock's and
       the power grid's among them.
     - the ECO's frozen check with its layers; hold at the fast corner in its
       whole run; the stated masks
   * - 19
     - The four new status bits are spare flip-flops that take the ring's
       request data and address, but the crossing entry for that data names
       ``u_register_file.*`` only, so the crossing check fails on an unlisted
       crossing.
     - low
     - The ECO's crossing entry names the spare flip-flops that the patch
       takes.
     - the ECO's crossing check

Faults 12 to 15 were found when the change of supply pins and feed map was
reviewed, before work on it began. That review also found that the south row's
mirror keeps x, so one x pattern serves both rows, and that the budget split
at the V6 arrays holds, since a cell's drop is at most the worst array's drop
plus the partition's own drop from ideal feeds there.

Faults 16 to 19 were found when the spare cells and the first metal-only ECO
were reviewed, before work on them began. That review also found that the
overrun rule cannot be beaten by software that reads and then clears, because
the overrun decision comes 85 core cycles after the first ``WEIGHT`` write and
two register accesses are about 90 core cycles apart, and that the flip-flops
that the ECO takes are already sinks of the tree, so the clock tree stays as
it was.

Also noted, not shown to fail: every east-west signal of the top runs in the
spine, an estimated 420 to 620 nets at the busiest cut, so the spine height is
set from global-route congestion.
