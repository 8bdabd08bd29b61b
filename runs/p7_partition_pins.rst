P7: partition with its supply pins at the top's landings
=========================================================

Until P6 each rail of the partition had 17 supply pins, each a whole M6 strap
across the partition. A tool that reads the abstract may join or load such a
pin anywhere along it, and the top's sign-off run loaded each partition at
the middle of every strap (T4). The top joins the partition only where its M7
straps cross those M6 straps, through one V6 array at each crossing, and P5
had already judged the partition's drop fed at those crossings.

The power grid stage now makes each crossing a pin of its own: 153 shapes of
0.544 x 0.288 um for each rail, 9 columns 11.376 um apart on the 17 M6 straps,
from x = 3.216 um (VSS) and 4.240 um (VDD) to the shapes' west edges. The
straps stay whole in the layout, and the abstract blocks the rest of M6. The
pattern is the same in both rows, since the south row's mirror keeps x, so the
partition's own sign-off run, which feeds a block at its pins, now judges the
drop at exactly the points where the top feeds every instance. In either
orientation the top lands a full array on every one of the 153 shapes of each
rail, which ``make supply-grid`` checks on all eight instances, so each
partition is fed at the same 153 points in both rows and the run's one figure
holds for both. The two feed configurations of P5 (south row and north
row) and their generator were therefore removed. The locked limits no longer add ``power.macro_mw`` to the SRAMs.

The rest of the flow is unchanged. Global route had no overflow, detailed
routing ended with no violation, and the whole run (on the files of commit
680731a, with ``--record``) passed::

    PASS  ir           2 of 2 items passed, 930 s
            note: static, with ideal supplies: VDD over its 153 pin shapes on M6; VSS over its 153 pin shapes on M6
    SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - P6
     - P7
   * - setup at SS, sign-off
     - +152.0 ps
     - +146.3 ps
   * - hold at FF, sign-off
     - +6.3 ps
     - +6.0 ps
   * - placed standard cells (hold buffers)
     - 14,218 (1,126)
     - 14,233 (1,141)
   * - power on the workload (estimate)
     - 44.9 mW, SRAM power added by the limits
     - 31.9 mW, SRAMs at their Liberty power
   * - static drop, VDD
     - 0.71% south row, 0.78% north row
     - 0.66% (4.62 mV) at clkbuf_leaf_13 (72.7, 80.7) um
   * - static drop, VSS
     - 0.64% south row, 0.69% north row
     - 0.58% (4.07 mV) at clkbuf_leaf_2 (26.2, 71.3) um

The small changes of slack and hold buffers come from the router, which sees
the pin shapes where it saw whole straps before. The SRAMs' own Liberty power
on the workload is 3.10 mW for each ``fakeram_256x64`` and 3.11 to 3.12 mW for
each ``fakeram7_128x64``, above the specification's 2.5 and 1.5 mW, so no
SRAM falls short of the specification's figure. Every power and drop figure
still rests on the typical-only SRAM views and is an estimate.

One mutant survives in this draw: ``reset_n`` stuck at 1 in the reset branch
of ``scored_valid`` in ``rtl/local_best.sv``. Its source, ``candidate_valid``,
is cleared by the same reset, so ``scored_valid`` is 0 one cycle into any
reset, and the shortest legal core reset holds a partition in reset for many
cycles. No legal test can see it, as with the pixel aligner's survivor of the
earlier draws, and it stays listed as open. The mutant score stays above its
limit.
