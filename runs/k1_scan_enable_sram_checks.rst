K1: scan_en timed in the shift mode, and the SRAMs' checks derated
==================================================================

Two sign-off constraints checked less than the limits ask. The shift
constraints of both levels, in both grades and so in the derivative, held
``scan_en`` at 1 by case analysis, so its port delays started no path in
either mode and its 40% budget was never timed. The partition constraints
and the flat timing check derated the SRAMs' delays by 10% but left their
setup and hold times (50 ps in the typical-only view) as they were.

Both were mended in the constraints (commits f1818bb, d300064 and dfa3b68), and every
configuration was laid out again from synthesis and signed off once with
``--record`` in the working tree (K1). The runs found one more miss, in the
1.25 GHz top, which the routed-layout repair stage now mends (edc3291).

Before the repair
-----------------

The layouts of release 1.6 were built again at commit 4019bc9 in a scratch
clone (the base partition and the base top; their setup at SS under the
earlier constraints, +172.3 ps and +88.9 ps, equals release 1.6's), and the
sign-off command's timing ran on them with the new constraints.

SRAM checks. With 10% on the macros' checks, the library hold time of an
SRAM data pin is 55 ps and the partition misses hold at FF, in both modes::

    hold/func/FF fail -0.001066 ns (at least 0), u_write_path.window_beat_data[64]$_DFF_P_/QN to g_window[1].u_bank.u_macro/wd_in[0]; 3 of 8028 endpoints miss, by 0.002015 ns in all
    hold/shift/FF fail -0.001066 ns (at least 0), u_write_path.window_beat_data[64]$_DFF_P_/QN to g_window[1].u_bank.u_macro/wd_in[0]; 3 of 11844 endpoints miss, by 0.002015 ns in all

    -0.0034    0.1068   clock reconvergence pessimism
     0.0550    0.1618   library hold time
               0.1618   data required time
              -0.1607   data arrival time
              -0.0011   slack (VIOLATED)

scan_en. Under the earlier shift constraints ``scripts/scan_enable_paths.tcl``
stops, as it must on a port that starts no path::

    scan-enable: FAIL  scan_en starts no setup path under old_shift.sdc

With ``scan_en`` free, the partition times it against its budget; the worst
setup of the shift mode at SS is now a scan_en path::

    setup/shift/SS pass 5.6395 ns (at least 0), scan_en to u_aligner.g_bank[3].u_bank_gate.u_cell/SE
    scan-enable: search_partition_shift.sdc, FF.spef: setup 5783.7 ps at u_aligner.g_bank[3].u_bank_gate.u_cell, hold 27.3 ps at u_lanes.low_reference[40]$_DFF_P_

At the top, freeing ``scan_en`` alone took its delay against ``ring_clk`` into
the core domain's registers as a ring-to-core crossing, where the crossings'
bound of 909 ps applies::

    fail setup/shift/SS: -4.6543 ns (at least 0), scan_en to u_partition_6/scan_en; 6532 of 21444 endpoints miss
         4.0000    4.1318 ^ input external delay
         ...
         0.9090    0.9090   max_delay
        -0.1722    0.7368   library setup time

Two false paths, from each clock through ``scan_en`` to the other, removed
that bound, and sign-off's constrained check then failed on them::

    fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring_node.held_data[0]$_DFF_P_/SE, ... and 88 more; ring_clk to core_clk: no bound on the paths to best_captured_valid[0]$_SDFF_PP0_/SE, ... and 6440 more

Those paths now keep ``set_max_delay -ignore_clock_latency`` of one shift
period. On the earlier top, slack, sdc, constrained and exceptions then pass,
and scan_en's own paths read::

    scan-enable: boomslang_shift.sdc, SS.spef: setup 4436.4 ps at u_partition_6, hold 41.4 ps at u_weight_estimator.g_reference_sum[30].stored[26]$_DFF_P_
    scan-enable: boomslang_shift.sdc, FF.spef: setup 5105.5 ps at u_partition_6, hold 18.0 ps at u_weight_estimator.g_reference_sum[11].stored[16]$_DFF_P_

So scan_en had no violation of its own on the earlier layouts, and the SRAM
hold ends missed by up to 1.1 ps.

The new layouts
---------------

The layout flow reads the partition's functional constraints, so hold repair
now works to the 55 ps check at the SRAM pins. Synthesis is unchanged (the
same netlists at both levels). The ECO ``overrun`` took the core reset ahead
of a buffer that repair had put on C1 of the status gate; on the new top
repair drives that pin from an inverter whose net runs on M5, so the ECO
script now takes the reset at synthesis's inverter ``_17530_`` itself
(commit ea3e91e). On the earlier base that script gives the earlier ECO's
DEF and netlist byte for byte. Walking from a pin that no buffer or inverter
drives, a copy of the script stops as it must::

    eco: FAILED: C1 of _21666_ does not reach the input of _17530_ through buffers and inverters (_04339_ from SDFHx1_ASAP7_75t_L)

The three partitions were signed off at commit dfa3b68, in whole runs with
``--record`` side by side at 4 jobs each::

    SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS search_partition_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each worst hold end is still an SRAM data pin at FF, now against 55 ps::

    search_partition          hold/func/FF 0.004082 ns, u_write_path.window_beat_data[69]$_DFF_P_/QN to g_window[3].u_bank.u_macro/wd_in[5]
    search_partition_1250mhz  hold/func/FF 0.003701 ns, u_write_path.current_beat_data[100]$_DFF_P_/QN to u_current_right.u_macro/wd_in[36]
    search_partition_compact  hold/func/FF 0.006126 ns, u_write_path.window_beat_data[97]$_DFF_P_/QN to g_window[1].u_bank.u_macro/wd_in[33]

and the worst setup of the shift mode is a scan_en path to a clock gate's
test enable (5.6249, 5.5882 and 5.6447 ns). ``scripts/scan_enable_paths.tcl``
on the three runs' layouts and parasitics::

    search_partition:         setup 5623.6 ps at SS (u_aligner.u_data_gate.u_cell), hold 19.0 ps at FF (u_aligner.g_bank[2].word[30]$_DFF_P_)
    search_partition_1250mhz: setup 5592.0 ps at SS (u_write_path.u_window_gate.u_cell), hold 28.2 ps at FF (u_lanes.high_current[99]$_DFF_P_)
    search_partition_compact: setup 5644.1 ps at SS (u_lanes.u_difference_gate.u_cell), hold 17.1 ps at FF (u_lanes.difference[280]$_DFF_P_)

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - search_partition
     - search_partition_1250mhz
     - search_partition_compact
   * - setup at SS, before (release 1.6)
     - +172.3 ps
     - +60.7 ps
     - +162.6 ps
   * - setup at SS, K1
     - +150.0 ps
     - +36.4 ps
     - +169.3 ps
   * - hold at FF, before (release 1.6, 50 ps checks)
     - +3.9 ps
     - +4.6 ps
     - +3.9 ps
   * - hold at FF, K1 (55 ps checks)
     - +4.1 ps
     - +3.7 ps
     - +6.1 ps
   * - placed cells, hold buffers
     - 14,546, 1,243
     - 14,368, 1,174
     - 14,417, 1,216
   * - power on the workload (estimate)
     - 31.93 mW
     - 32.16 mW (goal 32.4)
     - 31.81 mW (goal 32.4)

Setup fell in the base and the grade's partitions and rose in the
derivative's; in all three the worst setup path runs in the accumulator, not
at an SRAM. The base partition has 1,243 hold buffers against release 1.6's
1,089.

The base top, the ECO and the derivative's top were signed off at commit
dfa3b68 in the same way::

    SIGNOFF PASS boomslang_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +96.5 ps and hold +6.2 ps at the base and the ECO, +106.1 and
+10.1 ps at the derivative. In the shift mode the worst setup is now a
ring-to-core crossing held to 909 ps (+288.8 ps), which the shift mode did
not time while every flop took its scan input. ``scan_en`` at the tops::

    boomslang:          setup 4404.9 ps at SS (spare_33_flop_1), hold 17.7 ps at FF (u_packet_broadcast.g_column[0].column_data[23]$_DFF_P_)
    boomslang_overrun:  setup 4402.8 ps at SS (spare_33_flop_1), hold 18.0 ps at FF (u_packet_broadcast.g_column[0].column_data[23]$_DFF_P_)
    boomslang_compact:  setup 4704.9 ps at SS (u_partition_2), hold 9.6 ps at FF (spare_35_flop_0)

The 1.25 GHz top's first run failed sign-off's electrical check::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: recon_data[44], recon_data[80], recon_tag[11], recon_tag[7], recon_tag[9]

Setup repair in its placed stage had hung an AO21 or AO22 of its
restructuring on each of those port nets beside the port buffer. The
routed-layout repair stage now moves such loads behind a port buffer of
their own and fails if one is left; on the grade's top it put in five
buffers and routed clean::

    eco: repairing setup 57.4 ps, hold 5.1 ps, 0 limit violations, 5 input ports that meet logic
    eco: recon_tag[7]: remap3350/A2 moved behind a port buffer

Every other level's final DEF, netlist and SPEF came out of the changed
stage byte for byte as before, the ECO's too. The grade's top was then
signed off again, at commit edc3291::

    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +59.5 ps and hold +12.6 ps (+52.0 and +12.0 ps in release 1.6),
262.71 mW against its 265.5 mW goal, and ``scan_en`` at setup +4,773.4 ps
(SS) and hold +17.4 ps (FF).

Own checks
----------

After the sign-off runs, ``make own-checks compact-own-checks`` and ``make
grade-own-checks`` ran on the files of those runs::

    checks: all 14 passed            (1.1 GHz)
    eco-checks: all 12 passed
    checks: all 15 passed            (derivative)
    checks: all 15 passed            (1.25 GHz grade)

Flat timing across both levels, on sign-off's extraction, with the SRAMs'
checks derated as in the partitions (estimates):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - top
     - setup at SS
     - hold at FF
     - worst hold end
   * - boomslang with the ECO
     - +96.5 ps
     - +4.0 ps
     - u_partition_4/g_window[3].u_bank.u_macro
   * - boomslang_1250mhz
     - +35.6 ps
     - +3.7 ps
     - u_partition_0/g_window[1].u_bank.u_macro
   * - boomslang_compact
     - +105.9 ps
     - +5.1 ps
     - u_cur_buffer.out_data[11]

In release 1.6 these were +88.9 / +3.3 ps, +60.6 / +4.5 ps and
+101.5 / +4.6 ps. The flat drop (estimates) is 0.66% and 1.18% on VDD and
0.62% and 1.08% on VSS for the released block (top share at the M6 pins,
worst cell), 0.70% and 1.18%, 0.66% and 1.07% for the grade, and 0.95% and
1.15%, 0.64% and 1.05% for the derivative.

The partitions' views, the pin tables in ``doc/`` and every own check's
input came from these layouts. ``make compact-cost`` and ``make grade-cost``
ran after the checks, and the README's tables take their figures.

Hand-off
--------

``make handoff handoff-check`` (H8) then ran in the working tree at commit
edc3291, with only run records and documents changed beside it, and ended
with exit 0 in 587 s. Each build got 72 files with a
manifest, as in release 1.6. Every listed SPEF equals a new extraction of its
listed DEF apart from the date line, and each top's views were written from a
database copy that holds the listed DEF and netlist::

    handoff: build/signoff/boomslang_overrun/parasitics/SS.spef is the extraction of build/signoff/boomslang_overrun/layout/final.def, 1501451 lines equal apart from the date
    handoff: build/handoff_work/boomslang/final.odb holds build/signoff/boomslang_overrun/layout/final.def, 78955 statements

Each written SDC of both modes, read back alone on its level's netlist, gives
a clean check_setup with no unconstrained endpoint, so the hand-off check no
longer lifts a case constant in the ``shift`` mode::

    check-handoff: check_setup clean on boomslang_shift_written.sdc, no unconstrained endpoints
    check-handoff: check_setup clean on search_partition_shift_written.sdc, no unconstrained endpoints

All 15 bad copies of ``handoff-bad-copy`` (five per build) stopped as they
must.

Release runs, and what was not run
----------------------------------

* ``make release`` (R8) ran at commit 27408e7 with ``SIGNOFF_JOBS=2`` and
  ended with exit 0 in 6,962 s; each run's record check compared its figures
  with K1's::

      SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS boomslang: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS boomslang_overrun: 31 passed; not applicable: antenna, rebuilt, faults
      SIGNOFF PASS search_partition_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS boomslang_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS search_partition_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS boomslang_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* ``make signoff`` was not repeated from a fresh clone; the runs above are
  the working tree's, with ``--record``, and ``runs/signoff.csv`` holds their
  figures.
* The layouts of release 1.6 were rebuilt for the base partition and top
  only; the grade's and the derivative's earlier layouts were not timed with
  the new constraints.
