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
   * - 20
     - The grade's RTL patch was applied to the same copy of the sources that
       the ECO's configuration synthesizes. With a grade patch that splits an
       adder, the ECO's cone comparison finds those registers too, the ECO
       script maps only the overrun logic, and the ECO'd top no longer matches
       its synthesis, so release 1.2 no longer rebuilds as signed off. In a
       parallel make the copy's content also depends on which target ran last.
     - high
     - The grade makes its own copy in its own build folder (the frozen tree,
       then the ECO's patch, then the grade's own patches); the ECO's copy only
       ever gets the ECO's patch.
     - the ECO's whole run in the same ``make signoff`` as the grade, equal to
       its record
   * - 21
     - The levels were named ``search_partition_1250mhz`` and
       ``boomslang_1250mhz`` while the module names are the level names. The
       testbench instantiates ``boomslang`` and fails to elaborate on a
       renamed netlist, the top's RTL still instantiates ``search_partition``
       and could bind the 1.1 GHz views, and a chip would have to edit its
       netlist to take the grade.
     - high
     - Modules and cells keep their names. The suffix ``_1250mhz`` names only
       the sign-off configurations, build folders and hand-off folder, and the
       grade's top is built and timed on the grade's partition views.
     - the grade's bench and latency runs on its routed netlists; the hand-off
       check on the grade's views
   * - 22
     - The testbench for the grade was the frozen one, with the old model and
       no overrun case, while the grade's gates carry ``weights_overrun``. A
       field end with ``weights_ready[0]`` still set makes correct hardware
       read ``STATUS[6]`` as 1 against the model's 0, and without the case the
       four flip-flops and their gates go untested and their mutants survive.
     - medium
     - The frozen testbench and the ECO's patch are locked, so the grade runs
       release 1.2's testbench with the overrun case.
     - the grade's bench and mutant runs
   * - 23
     - At 0.800 ns a crossing bound of one core period loses 109 ps, so the
       top's worst path of release 1.2, +89.0 ps under the bound from the
       ring's held request into the register file's read decode, would be at
       about -20 ps, and the plan allowed an RTL change only for a pipeline
       stage.
     - medium
     - The bound is stated in core cycles and in ns from the handshake: the
       held word is loaded a ring cycle before request rises and is taken at
       the second core edge after the synchronizer's first stage, so the
       handshake allows two core cycles. The grade keeps one core cycle
       (800 ps), which leaves a cycle of margin. A grade patch may change the
       crossing or a port path into a clock-gate enable where a placed report
       shows that the flow cannot meet it.
     - the grade's whole run at the top, with the bound's reason in its
       constraints
   * - 24
     - The stream budgets were scaled with the period to 361, 321 and 400 ps,
       but the requirements give 410, 365 and 455 ps as the pixel fabric's own
       delays. On results the chip would be 55 ps short at SS, on
       reconstruction 49 ps.
     - medium
     - The grade keeps 410, 365 and 455 ps, so 363, 408 and 318 ps remain
       inside the block after the uncertainty.
     - the grade's whole run at the top (port budgets in its limits)
   * - 25
     - The ECO's wires kept the LEF's spacing, 18 nm on M2 and M3 and 24 nm on
       M4, beside clock wires that the tree's rule keeps at 36 and 48 nm, so
       the ECO changed the clock nets' coupling and no check saw it.
     - medium
     - The patch's nets are routed with a rule that keeps the clock rule's
       spacing, and a check of the ECO's DEF lists every patch wire closer
       than that to a clock wire.
     - ``make eco-clock-spacing`` in ``make eco-checks``
   * - 26
     - The spare ``spare_8_oa21_0`` of the top could not be reached by the
       router in the routed base, which was found only when the ECO needed
       it.
     - medium
     - The spares are placed where their pins can be reached, and a check of
       each routed base lists every spare pin that the router cannot reach.
     - ``make spare-access`` in ``make checks``
   * - 27
     - Scan shift through every chain and the reset-unknowns check ran on the
       ECO's netlist by hand only, so a later ECO could break either unseen.
     - low
     - Both run on the ECO's netlists in ``make eco-checks``.
     - ``make eco-checks``
   * - 28
     - With a clock gate in each SRAM wrapper, the six macros' clock pins sit
       on gated nets. The tree stage compares each SRAM's clock net with
       ``core_clk`` and stops, so the grade's partition never reaches routing
       or the power check. Dropping the comparison alone leaves the ``ICGx1``
       driving the 25 fF macro pin at about 268 ps of slew at SS, against the
       60 ps limit.
     - high
     - The tree stage takes an SRAM clocked through a gate of its own fed from
       ``core_clk``: the SRAM's buffer goes on the gated net beside the pin and
       the gate beside it, as a sink of the register tree. The base's SRAMs
       stay on ``core_clk``, and its tree stage gives the same database as in
       release 1.3.
     - the grade partition's tree stage and whole run; the base partition's
       tree-stage database compared with release 1.3's (W2); the clock slew
       check at every tree pin (``make grade-figures``)
   * - 29
     - The power goals disagreed: the top's own cells take 294.99 - 8 x 36.16
       = 5.72 mW, so eight partitions at a goal of 32.5 mW give 265.72 mW and
       miss the block's 265.5 mW.
     - low
     - The partition's goal is 32.4 mW.
     - both grade configurations' whole runs (goals)
   * - 30
     - A gate with a test enable in ``window_bank`` or ``current_bank`` needs
       a ``scan_en`` input, which the frozen ports seemed to forbid; tying the
       test enable low instead would stop the macro clocks during scan shift.
     - low
     - The frozen ports are those of ``search_partition`` and ``boomslang``;
       units inside a level may gain ports, and both wrappers take
       ``scan_en``.
     - scan shift through every chain of the grade's netlists; the drop-in
       check
   * - 31
     - The area-reduced derivative was planned on the frozen sources and
       testbench with no patch, but the released 1.1 GHz block is the top with
       its ECO. A field end for channel 1 with ``weights_ready[1]`` still set
       sets ``STATUS[7]`` in the released block and nothing in the
       derivative, and the frozen testbench has no overrun case, so the
       regression would have signed off unseen.
     - high
     - The derivative's sources are its own copy of the frozen tree with the
       patch in ``eco/overrun/`` applied, synthesized as ordinary logic, and
       it runs the testbench with the overrun case, as the grade does.
     - the derivative's bench, coverage and mutant runs in its whole runs,
       with the overrun case on its routed netlists; ``make
       compact-tree-equal`` in CI
   * - 32
     - Spare groups spread over the difference lanes at the released pitch
       gave 6 groups in the smaller partition (the first trial placement),
       fewer spares than the released block offers a later fix.
     - low
     - The released counts are kept: 12 groups (168 cells) per partition and
       36 groups (504 cells) at the top, in a grid that the derivative's
       settings give, and every level's placement stops on another count.
     - the spare count and spare reach checks on the derivative
   * - 33
     - With the 3.4 um channels kept, the column pitch of 89.9 um partitions
       is not a multiple of nine M5 pitches, so six of the eight partitions'
       pins would sit off the top's M5 tracks; and a partition width rounded
       up to the grid instead of down would pass 8,300 um\ :sup:`2`.
     - low
     - The column pitch is the partition width plus at least 3 um, snapped
       up to 0.432 um, as in the released floorplan; the partition is
       89.856 um wide, the widest on the site grid within the goal, and the
       top's goal is judged after the snapping (371.088 x 212.220 um).
     - the floorplan check and the derivative's whole runs (``die_area_um2``
       goals)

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

Faults 20 to 24 were found when the 1.25 GHz grade was reviewed, before work
on it began, and faults 25 to 27 in the review of release 1.2 that preceded
it.

Faults 28 to 30 were found when the power recovery of the grade was reviewed,
before work on it began. That review also found that the views charge
1.345 pJ on every clock edge of both SRAMs with no condition on ``ce_in``;
that with the workload's eight-macroblock rows the window banks are accessed
on 3,150 of 4,334 bank-cycles, so gating every idle edge leaves about
32.2 mW per partition; that a macro which is not accessed stays unclocked in
a window beat, a current-store row write, an idle cycle and reset, and that
the aligner never uses a stopped bank's held output; that the gate enables
come from registers with about 650 ps of budget; and that a gated window bank
still draws about 2.57 mW, 3% above the 2.5 mW that the static drop must
take.

Faults 31 to 33 were found when the area-reduced derivative was reviewed,
before work on it began. That review also found that both area reductions
hold with a free area of about 3,100 um\ :sup:`2` in the partition at about
66% starting utilization; that the spine's height does not depend on the die
width; that the pins fit the shorter edges at both levels; that the channels
stay within 12 um; that eight partitions at 32.4 mW with the top's own 4.6 mW
stay within 265.5 mW; that the power density of both levels stays below what
the 1.25 GHz grade already signed off; and that the latencies, the
throughput, the 500/409 ps port split and the scan and reset structure do not
change.

Also noted, not shown to fail: every east-west signal of the top runs in the
spine, an estimated 420 to 620 nets at the busiest cut, so the spine height is
set from global-route congestion.
