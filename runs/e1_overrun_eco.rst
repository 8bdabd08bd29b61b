E1: the weights-overrun field as a metal-only ECO on the top
============================================================

``STATUS[9:6]`` gains ``weights_overrun``. The change is a patch,
``eco/overrun/overrun.patch``, to the register file, the model and the
testbench, which make applies to a copy of the sources. The overrun case
fails on the frozen sources and passes on the copy::

    eco-test: BENCH FAIL ring read 02: error 0 data 0001, expected error 0 data 0041
    eco-test: PASS  overrun_frozen gave the expected fail in 0 s
    eco-test: BENCH PASS
    eco-test: PASS  overrun_patched gave the expected pass in 2 s

``make eco-cones`` compared every register's fan-in between the frozen and
the patched synthesis (6,325 registers in both, 4,736 of them restructured
but proved equal). It found the four new ``weights_overrun`` flops and a
change in ``u_register_file.read_data[9:6]`` alone, whose new cones read
the register outputs ``status``, ``weights_ready``, ``request_data[3:0]``
and ``[9:6]``, ``request_write`` and the address decode. The patch was
written from that by hand into ``eco/overrun/eco.tcl``, which names every
spare and every net.

Four mappings were routed; each took under a minute.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - try
     - mapping
     - route
     - timing after extraction
   * - 1
     - 30 gates, keep as two NOR2, set and next state as OA21, so 8 OA21
       from groups 34, 6, 35, 7, 5, 8, 4 and 9
     - 3 violations at the pins of ``spare_8_oa21_0``; 37 held nets freed,
       one of them changed; 103 nets listed
     - setup +64.5 ps on a new path
   * - 2
     - channel 3's OA21 moved to groups 9 and 10
     - clean, 67 nets
     - setup -47.7 ps
   * - 3
     - the write strobe and the core reset buffered by spare ``BUFx4``,
       set as NAND2 and NOR2, so 6 OA21
     - 3 violations at ``spare_8_oa21_0`` again, 37 nets freed
     - setup +82.8 ps
   * - 4
     - channel 3's next state on ``spare_9_oa21_0``
     - clean, 69 nets, none moved
     - setup +82.8 ps, hold +3.1 ps

Try 2 showed the cause of the miss. The patch hung long wires and
eight loads on two weak drivers of the base, the ``OR3x1`` that gives the
write strobe of ``STATUS`` and an ``INVx1`` of the address decode::

    10   24.1  301.6  131.2  390.3 ^ _21493_/Y (INVx1_ASAP7_75t_L)
    14   35.7  443.6  220.9  611.2 ^ _21665_/Y (OR3x1_ASAP7_75t_L)
     1    1.2   97.5   77.7  688.9 v spare_8_nor2_0/Y (NOR2x1_ASAP7_75t_L)
     1   11.9  162.8   89.9  778.8 ^ spare_8_nor2_1/Y (NOR2x1_ASAP7_75t_L)
     1   23.2  159.4  105.0  883.9 ^ spare_10_oa21_0/Y (OA21x2_ASAP7_75t_L)
              181.4   32.4  916.2 ^ spare_6_flop_1/D (SDFHx1_ASAP7_75t_L)

Try 3 gives each such driver one short load, a spare buffer beside it, and
decodes the read of ``STATUS`` from the address's true output. The worst
path of the top is then the base's own again. Tries 1 and 3 showed that the
cell ``spare_8_oa21_0`` cannot be reached with the patch's nets around it,
so try 4 leaves it free.

The ECO takes 34 gates (5 ``INVx2``, 2 ``BUFx4``, 5 ``NAND2x1``, 12
``NOR2x1``, 4 ``AO21x1``, 6 ``OA21x2``) and 4 flops of groups 4 to 9, 34 and
35, all within 72 um of the register file, and leaves 68 flops and 30 to 67
gates of each kind at the top. It reroutes 69 nets, 34 new and 35 that gained
or lost a pin, and holds the other 20,741. The wiring comparison finds every
held net unchanged, and only M1, V1, M2, V2, M3, V3 and M4 changed: 7 masks.

The whole run, with ``--record`` since the configuration was new, on the
layouts of commit 6d47d82::

    PASS  frozen       15 of 15 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Base and ECO
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - base, T8
     - ECO, E1
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 69
   * - registers
     - 6,325
     - 6,329 (4 spare flops take the new bits)
   * - setup at SS, hold at FF, sign-off
     - +89.0 ps, +2.8 ps
     - +89.0 ps, +2.8 ps
   * - flat timing, setup and hold
     - +89.0 ps, +2.8 ps
     - +89.0 ps, +2.8 ps
   * - wire length
     - 324,410 um
     - 325,426 um
   * - static drop, sign-off, VDD and VSS
     - 0.57%, 0.68%
     - 0.57%, 0.68%
   * - coverage, lines and branches; mutants, all and control
     - 
     - 99.7%, 98.9%; 100%, 95%

The overrun case also fails on the routed base and passes on the routed
ECO, and both latencies stay 4 and 8 cycles on the ECO's routed netlist
(``make eco-checks``, 8 checks passing). No hold repair was needed: the new
paths' hold margins at FF lie above the top's worst. Run by hand in the
working tree and not part of ``make signoff``, ``make scan-shift-top`` and
``make x-after-reset`` also pass on the ECO's routed netlist
(``CHECK_TOP_NETLIST`` and ``CHECK_SYNTH_NETLIST`` set to it): all 17 chains
shift, and no control output is unknown after reset.

Not checked: the patch's wires are held to the LEF's spacing, and the clock
tree's own wires keep double spacing. Next to a clock wire a patch wire can
sit at 18 nm on M2 and M3 and 24 nm on M4, against the clock rule's 36 and
48 nm. The sign-off command notes that it holds such nets to the LEF's
spacing. Holding the clock's special wires at their own width made the
router report thousands of false violations, so it was not used.
