G2: the 1.25 GHz grade signed off
=================================

Both levels of the grade were built with the grade's patch (G1), the spare
groups of S2 and the top's hold margin of 14 ps in its ECO stage, and signed
off in whole runs with ``--record``, since their configurations were new::

    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's and the top's runs took 1,421 s and 2,800 s beside the other
levels' runs on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``search_partition_1250mhz``
     - ``boomslang_1250mhz``
   * - setup at SS, ``func``
     - +67.9 ps
     - +41.1 ps
   * - hold at FF
     - +5.0 ps
     - +10.6 ps
   * - core clock insertion and skew at SS
     - 157.2 ps, 19.6 ps
     - 348.3 ps, 35.5 ps
   * - synthesized and placed standard cells
     - 12,179 and 14,107
     - 15,651 and 21,140
   * - power on the workload (estimate)
     - 36.2 mW
     - 295.0 mW for the block
   * - static drop, sign-off command (estimate)
     - 0.74% VDD, 0.61% VSS
     - 0.80% VDD, 0.79% VSS
   * - coverage, lines and branches
     - 100%, 100%
     - 99.75%, 98.95%
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 95%
   * - throughput
     - 1,083.6 cycles per macroblock
     - 1,083.6 cycles per macroblock

The top's worst setup paths are the stream data pins into their skid
entries, with the valid pins now reaching flip-flops alone; the crossing from
the ring's held request into the register file meets its bound of one core
period with room to spare. The partition's worst paths are the row SADs into
the accumulated SAD, as in the base.

The same flow settings as the base's, but for the top's hold margin in its
ECO stage, serve the grade; no cell was set to SLVT by hand. The drop-in
check passes: the top's outline, its 416 ports in the same places and its 120
supply bump shapes equal the base's, and a copy with ``recon_valid`` moved by
0.144 um fails. The cost against the 1.1 GHz levels is in the release
record (F5).
