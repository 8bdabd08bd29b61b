P1: trial synthesis and placement of the partition
==================================================

The first synthesis of each level at the slow corner, with registers kept,
gave these counts against the plan's estimates:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - level
     - cells
     - estimate
     - flops
     - SLVT
   * - ``search_partition``
     - 12,250 (6 SRAMs)
     - 24,000
     - 3,748
     - 0.8%
   * - ``boomslang`` (partitions as black boxes)
     - 15,371
     - 14,000
     - 6,325
     - 1.4%

The partition holds half the estimated cells with the estimated number of
flops, because the difference lanes and adder trees map to fewer, larger cells
than planned. Nothing was added or removed to move the count. ``CANDIDATES``
stays 8.

The partition placed at +151.4 ps worst slack at SS with ideal clocks, 27 ps
of uncertainty and the 5% and 10% derates. The worst path runs inside the
accumulator::

    u_accumulator.row_sad[36] -> u_accumulator.sum_sad[63]      150.8   slack (MET)

At 52% starting utilization the smaller netlist gave an outline of
78.1 x 116.1 um, set by the height of the west and east macro columns (two
window banks and a current-store macro, 113.6 um with halos). With two rows of
four such partitions the top came out at 1.26:1 instead of about 2:1. The next
run moved the current-store macros to the north of the centre, which the plan
allows, so the height follows from two window banks alone.
