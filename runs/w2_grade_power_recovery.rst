W2: power recovery of the 1.25 GHz grade
=========================================

Three changes were tried on the grade's partition, each read from the power
report of W1, built to a routed layout and measured alone with sign-off's
power check (``signoff run signoff/search_partition_1250mhz.toml --only
power``, each with its own output folder). The first one is kept. Figures are
estimates on the typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - layout
     - total
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - release 1.3 (G2)
     - 36.159
     - 2.617
     - 8.232
     - 4.235
     - 21.074
     - 0.794
   * - 1: a clock gate for each SRAM (kept)
     - 32.074
     - 2.542
     - 8.194
     - 4.310
     - 17.028
     - 0.794
   * - 2: 1 and size recovery after the tree
     - 32.134
     - 2.545
     - 8.257
     - 4.304
     - 17.028
     - 0.793
   * - 3: 1 and size recovery on the routed layout
     - 32.076
     - 2.543
     - 8.175
     - 4.330
     - 17.028
     - 0.794

All figures are in mW, for one partition. The goal is 32.4 mW.

1: SRAM clock gates
-------------------

The grade's second patch, ``grades/1250mhz/sram_clock_gates.patch``, puts a
``clock_gate`` in ``window_bank`` and in ``current_bank``, enabled by the
macro's own ``ce_in`` and with its test enable on ``scan_en``. The enables
are the write path's steering, which comes from registers. The workload now
clocks each window bank on 72.3% of cycles and each current bank on 95.5%,
as the access counts predict (3,150 of 4,334 bank-cycles and 1,040 of 1,084)::

    set "::so::activity(g_window\[0\].u_bank.u_macro.clk)" {1.80737e+09 0.361474}
    set "::so::activity(u_current_left.u_macro.clk)" {2.38725e+09 0.477451}

A window bank now takes 2.57 to 2.59 mW and a current bank 3.36 mW, against
3.50 and 3.53 mW. The SRAM clock buffers behind the gates switch less too, so
the clock class fell by 0.075 mW. The six gates take 0.016 mW together.

The tree stage stopped at first on these macros, since their clock pin is not
on ``core_clk``. It now takes an SRAM whose clock net is driven by an ICG that
drives nothing else and is fed from ``core_clk``: the SRAM's clock buffer goes
on the gated net beside the pin, and the gate 4.5 um beyond the pin edge, so
the gate is a leaf of the register tree. The stage reports::

    cts: 6 SRAM clock buffers, 6 of them behind a gate of their own

The macros' clock path is now a tree leaf, the ICG, the SRAM's ``BUFx6f`` and
the tree's ``BUFx12f`` beside the pin. With the edited tree script, the 1.1
GHz partition's tree stage gives a database byte-identical to release 1.3's
(SHA-256 ``47908b26...``). The top's tree stage does not read that script,
and ``make -n cts-top`` runs no stage.

Timing of the routed partition, from sign-off's timing checks alone: setup
+46.9 ps at SS and hold +4.4 ps at FF, against +67.9 and +5.0 ps in release
1.3. The worst setup paths are the accumulator's row SADs into the summed SAD,
as before; the gates moved the placement.

2: size recovery after the tree
-------------------------------

After W1, the logic's largest lever was cell size: setup repair sizes cells
up and leaves about 50 ps of slack. The tree stage ran the router's power
recovery with a setup margin of 30 ps after setup repair. The pass changed no
cell, and the layout differed only by the new placement's noise (+0.060 mW,
setup +58.7 ps, hold +3.4 ps). The recovery prices cells with the default
activity, not the workload's, and found nothing to gain in that session.

3: size recovery on the routed layout
-------------------------------------

The same recovery ran in the routed layout's repair stage, with the fillers
out and the touched nets routed again. It resized 1,028 cells (595 up, 349
down, 84 to another Vt) and routed clean, but the power stayed as it was
(+0.001 mW) while the flow's setup slack fell from 40.8 to 31.8 ps. Priced
on default activity, the recovery moved internal power into switching power
(-0.091 and +0.093 mW). A scratch session that set the workload's activity
from sign-off's run first estimated about 0.6 mW less, so the lever exists,
but the layout has no workload activity of its own to price it with. Changes
2 and 3 were taken out again.

What was not tried
------------------

Further clock gating of the data pipeline has little to give, since reads
take about 95% of cycles. The hold buffers take 0.03 mW. The top's own cells
were not changed: the block's goal holds with them as they are.
