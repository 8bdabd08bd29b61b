P4: partition hold repair fixed at its cause
============================================

The P3 layout passed its sign-off, but hold repair had added 3,439 buffers
against 3,770 flops. They were counted by path class on the routed database
with ``scripts/hold_buffers.tcl``, which runs in the timer on a stage's
database and parasitics, times the layout at FF as the flow does and classes
every hold end by what launches and captures it. About half
of them (1,777) sat on scan shift paths, most of these between flops behind
different clock gates.

Cause
-----

Global placement stitches the chains by place, before the tree exists, so
1,732 of the 3,772 shift paths ran between flops behind different clock gates,
and 1,405 of those got a buffer. The skew between launch and capture on these
paths was small (0.3 ps on average by mean arrival, at most 9 ps). What cost
them were the 5% early and late derates on the clock branches that the two
flops do not share, since only the common path is credited back. A typical pair behind the
partial-sum and row-sum gates::

    launch  u_accumulator.partial_first_row  clock early   83.8 ps
    capture u_accumulator.row_sad[8]/SI      clock late   103.7 ps
            clock reconvergence pessimism                  -6.3 ps

That pair loses 13.6 ps to its clocks, against 0.4 ps for a pair on one leaf
net. Against the hold margin of 15 ps, 2,407 ends missed at the tree stage,
and the repair stopped at its buffer limit after 2,826 buffers. The margin was
larger than the layout needs. At ends within 25 ps of a miss, the extracted
hold slack at FF came out at most 5.6 ps below the estimate after the tree and
4.9 ps below the estimate after global route (6.2 ps in P4). Sign-off's slack
at FF was at most 4.7 ps below the flow's own extraction at any end, and
0.5 ps below it on the median. The repair also padded ends that already met
the margin.

The stale scan-enable delays that the top had do not occur here. The
partition's constraints give ``scan_en`` one clock without ``-add_delay``, so
reading them again after the tree replaces the delays. The constraints written
out after the second read hold one pair, and 1 of 3,792 scan enable ends had a
hold buffer.

Fix
---

* The tree stage reorders each chain along the clock tree, with the same code
  as the top (``flow/scan_chains.tcl``, which both levels' stitching and tree
  stages now source). Of 3,770 scan inputs, 2,456 moved, and 3,494 shift paths
  now start and end on one leaf net.
* Hold repair mends only the ends that miss the margin, through the
  partition's own hook in ``tools/``.
* The hold margin is 6 ps at the tree and global route, and the ECO stage
  repairs hold on the extracted wires to 5 ps, to cover the difference from
  sign-off. The top's ECO keeps its margin of 0.

The contribution of each change was measured on the tree stage alone, from
one placed database:

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - chain order
     - margin
     - hold buffers, every near end padded
     - hold buffers, missed ends only
   * - by place
     - 15 ps
     - 2,923
     - 2,923
   * - along the tree
     - 15 ps
     - 1,722
     - 1,648
   * - by place
     - 6 ps
     - 1,868
     - 1,509
   * - along the tree
     - 6 ps
     - 1,225
     - 1,052

At 15 ps the repair reached its buffer limit in both settings, so repairing
the missed ends alone changed nothing there.

Results
-------

The trial was built in ``build/hold`` with 4 threads from the P3 synthesis
netlist. The ECO stage found 4 ends under 5 ps and mended them by resizing 5
cells, with no new buffer and no routing violation. Lines from the sign-off
report (``slack``, ``electrical``, ``clocks``, ``equiv``, ``rtl``,
``placement``, ``routing``, all passed)::

    setup/func/SS  0.15198 ns  u_accumulator.row_sad[0]$_DFF_P_/QN to u_accumulator.sum_sad[15]$_DFF_P_/D
    hold/func/FF   0.006297 ns  cur_data[45] to u_write_path.current_beat_data[45]$_DFF_P_/D
    hold/shift/FF  0.006297 ns  cur_data[45] to u_write_path.current_beat_data[45]$_DFF_P_/D
    clock_skew_ns 0.0101   clock_slew_ps 28.6   router_violations 0   placed_cells 14218

The tree stage added 2,897 hold buffers in P3 and 1,052 in P4, and global
route 542 and 74.

.. list-table:: Timing, in ps, setup at SS and hold at FF unless named
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - P3
     - P4
   * - clock tree
     - +117.8, +14.2
     - +139.1, +6.2
   * - global route
     - +136.1, +15.0
     - +141.5, +6.2
   * - routed, extracted
     - +148.4, +13.7
     - +146.9, +4.3
   * - ECO
     - nothing to repair
     - +146.9, +5.2
   * - sign-off, func
     - +153.0, +13.0
     - +152.0, +6.3
   * - sign-off, func, hold at SS
     - +31.6
     - +24.7
   * - sign-off, shift, setup at SS
     - +5,778
     - +5,768
   * - sign-off, shift, hold at FF and SS
     - +13.0, +31.6
     - +6.3, +24.7

.. list-table:: Hold buffers on the routed layout by path class
   :header-rows: 1
   :widths: 40 12 16 16

   * - path class
     - mode
     - P3
     - P4
   * - shift, both flops on one leaf net
     - shift
     - 42
     - 0
   * - shift, both flops behind one clock gate
     - shift
     - 197
     - 0
   * - shift, flops behind different clock gates
     - shift
     - 1,323
     - 0
   * - shift, shared with functional loads
     - both
     - 211
     - 0
   * - shift, from ``scan_in``
     - shift
     - 4
     - 4
   * - scan enable
     - shift
     - 1
     - 0
   * - functional, from an input port
     - func
     - 661
     - 543
   * - functional, into an SRAM
     - func
     - 671
     - 457
   * - functional, into an SRAM and a register
     - func
     - 49
     - 80
   * - functional, between registers
     - func
     - 280
     - 42
   * - all
     - 
     - 3,439
     - 1,126

A separate ``drc`` run passed with no violation judged. Its 14,802 markers
lie in the 11 rules that stock blocks break too (15,000 in P3), on the 36 of
100 windows that the deck samples.

The cell count fell from 16,562 to 14,218 and the cell area from 2,726 to
2,540 um2. The hold slack at FF is now 6.3 ps instead of 13.0 ps, because the
repair no longer pads ends far beyond need.

What the remaining buffers are for
----------------------------------

* Input ports (543) and ``scan_in`` (4). Every input has a minimum delay of 0
  from a register near the mean clock arrival. Hold takes that register's
  early clock against the capture register's late one (81.5 and 97.4 ps at FF
  for ``cur_data[60]``), and adds 8 ps of uncertainty and about 6 ps of hold
  time. The port buffer gives some 15 ps, so each input needs about two more
  buffers.
* SRAM inputs (457, and 80 shared with a register load). The SRAM views have
  a flat hold time of 50 ps on every input, and the SRAM clock pins come 1 to
  8 ps after the registers' mean arrival. A register's clock-to-output of
  about 35 ps at FF leaves about 30 ps to be added on a typical write data
  path (two buffers of 31 ps before ``wd_in[49]`` of the right current-store
  macro).
* Between registers (42 on 41 ends). These are direct register-to-register
  copies in the aligner (``macro_tag`` to ``data_tag`` and ``data_current``
  to ``aligned_current``), where the capture flop's gate is clocked 3 to 6 ps
  after the launching one.

Not checked
-----------

Only the sign-off checks named above and ``drc`` ran on this layout, not the
whole run, and the DRC deck saw a sample of the windows. The testbench on the
netlist, power, IR drop, LVS and the parasitic and constraint checks did not
run, so ``gatesim``, ``power``, ``ir`` and ``lvs`` are unproven for it. The equivalence proof of the make target covers
the netlist after global placement. The netlist after the chain reorder is
covered by sign-off's ``equiv`` and ``rtl`` checks with ``scan_en`` at 0 and
by the scan shift simulation of both chains (1,885 flops each, passed). The
floorplan check passed on the placed layout and, for the chains, on the final
one. The top was not rebuilt on these partition views. Its stages were run again
on the shared code and the changed ECO stage, on the views that the current
top was built from, through the ECO stage, and their netlists and DEF files
came out byte for byte equal to those of the current top. The SRAM
figures rest on the typical-only views and are estimates.
