G1: placed trial of the 1.25 GHz grade, and what closed it
==========================================================

Both levels were first built at 0.800 ns with the base's flow and settings,
the grade's constraints, and the sources of release 1.2 (the frozen tree with
``eco/overrun/``) and no grade patch. The outline rule and the scan tracer
fix below were already in. The worst setup slack by class of path after
placement, before any fix, is from ``make grade-path-groups`` on
``5_place`` (placement parasitics, ideal clocks); the last rows are the
flow's own reports after the clock tree (``6_cts.timing.rpt``, propagated
clocks, after repair).

.. list-table:: Worst setup slack before any fix, ps
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - partition
     - top
   * - registers to registers, placed
     - +54.3
     - +35.6
   * - stream inputs to registers, placed
     - +250.7 (``cur_valid``)
     - -20.6 (``recon_tag[3]``)
   * - stream inputs to clock-gate enables, placed
     - +259.3
     - +123.7 (``recon_valid``)
   * - result outputs, placed
     - +182.3 (``best_sad``)
     - +51.0
   * - ring to core crossing at one core period, placed
     - --
     - +205.3
   * - worst after the clock tree and its repair
     - +71.1
     - -60.6, ``recon_valid`` into ``u_recon_buffer.u_tail_gate``
   * - worst at the end of the flow
     - +70.7
     - +14.2, the same path

After the clock tree the top's two worst paths were the reconstruction
stream's valid pin into both clock gates of its skid buffer, and repair could
not mend them::

    -60.6 recon_valid -> u_recon_buffer.u_tail_gate.u_cell/ENA
    -43.0 recon_valid -> u_recon_buffer.u_head_gate.u_cell/ENA
     +0.3 recon_valid -> u_recon_buffer.tail_valid$_SDFF_PP0_/D

Sign-off's timing of the routed top (``--only slack,electrical,clocks``) put
that path at +0.2 ps, with every cell on it SLVT::

     0.3809 ^ u_packet_broadcast.g_column[2].column_data[31]$_DFF_P_/CLK   mean arrival
     0.4100    0.7909 ^ input external delay
     0.8279 ^ input276/Y (BUFx12f_ASAP7_75t_SL)
     0.9403 ^ remap3743/Y (AND2x6_ASAP7_75t_SL)
     0.9448 ^ u_recon_buffer.u_tail_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)
     1.0410 ^ u_recon_buffer.u_tail_gate.u_cell/CLK
    -0.0690    library setup time
     0.0002   slack (MET)

The cause is in the structure, not the placement. The port budget counts from
the mean clock arrival at the registers, 381 ps, while the gate's clock pin
sees the edge at 241 ps, since the gate sits above the registers that it
clocks. With the gate's 69 ps of setup, the 363 ps that the stream leaves
inside the block shrink to about 150 ps for a wire of about 100 um from the
south edge to the spine and two gates of logic.

The flow's own levers did not change it. Repair had already made every cell
on the path SLVT and of the largest drive that helped, and a setup margin of
25 ps instead of 10 ps at the top left the path at +3.5 ps in sign-off, with
-57.5 ps after the clock tree. Two other findings of the trial stand apart
from it:

- the crossing from the ring's held request into the register file was not
  a binding path: the grade's top meets a bound of one core period by
  +200.7 ps in sign-off, so the bound stays at one core period, although the
  handshake allows two;
- sign-off timed a scan path between two spare flops in the south band at
  -3.4 ps of hold where the flow read +2.7 ps, and flat timing read
  ``scan_in[6]`` into its first flop at -1.6 ps at SS where the top's own
  sign-off read +5.2 ps, since the mean clock arrival over all the block's
  registers sits 7 ps earlier than over the top's own. The grade's top
  therefore repairs hold to 14 ps in its ECO stage
  (``flow/boomslang/grade_1250mhz.tcl``), and flat hold is then +12.7 ps at
  SS and +5.2 ps at FF on the flow's extraction.

The placed report with the clock tree shows a path that the flow cannot meet,
so the grade takes its own RTL patch, ``grades/1250mhz/skid_enables.patch``.
The skid buffer's clock gates open whenever an entry may take new data,
without the valid pin, and an empty entry takes the pins' data in every cycle,
which is read only once the same push sets its valid bit. The valid pin then
reaches flip-flops alone. With the patch, on the same flow:

.. list-table:: The grade's top with its patch
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - without the patch
     - with the patch
   * - stream inputs to clock-gate enables, placed
     - +123.7 ps
     - none left
   * - worst after the clock tree, flow
     - -60.6 ps
     - +42.3 ps
   * - worst at the end of the flow
     - +14.2 ps
     - +78.7 ps
   * - sign-off setup at SS, timing only
     - +0.2 ps
     - +73.5 ps (``recon_data[21]`` into its skid entry)
   * - sign-off hold at FF, timing only
     - +6.0 ps
     - +5.5 ps

The grade's testbench runs of release 1.2 (the frozen testbench with the
overrun case) pass on the patched sources, 15 of 15, with coverage and
mutants passing (``signoff run signoff/boomslang_1250mhz.toml --only
lock,design,bench,coverage,mutants``); one control mutant survives, the same
partition-macro valid without reset as in the base.

The partition closes at 0.800 ns with the base's settings: sign-off's timing
of its routed layout read +75.7 ps of setup and +3.6 ps of hold. The first
trial's partition came out one site wider than the fixed outline, since its
floorplan took the width from the netlist's cell area (2,050.3 against
2,047.2 um\ :sup:`2` at 0.909 ns), and the top's outline followed. The
partition's floorplan now takes the outline fixed at RTL freeze from its
settings, and the drop-in check passes.

The first trial's top also stopped in the clock tree stage: timing repair
had put a ``CKINVDCx20`` on a scan chain, which the chain tracer did not
follow. The tracer and the netlist check now take clock inverters as
repeaters.

Not run in this trial: the whole sign-off runs, flat timing and drop, which
are in G2.
