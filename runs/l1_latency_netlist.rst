L1: both latencies on the routed netlists
=========================================

``make latency-netlist`` runs the latency bench on the RTL and then on the
routed top (``build/boomslang/final.v``) with the routed partition
(``build/search_partition/final.v``) in all eight ``u_partition_*``. The
netlist run takes the cell models read from Liberty, the project's SRAM and
clock gate models, and holds ``scan_en`` at 0. It runs once for each partition,
with the beat tagged for that partition's reference and half: first on the P3
and T3 netlists at commit 19dcb75, and again on the final netlists in T5 and
F2, with the same figures and edges.

The bench watches internal signals on the RTL. In the netlists they are taken
from what synthesis and layout keep: the flops ``u_sequencer.read_valid`` and
``u_accumulator.sum_valid`` (their QN pins, inverted) and the ``ce_in``,
``we_in`` and ``wd_in`` pins of the four window macros. The RTL's
``read_issue`` is combinational and has no net of its own in the netlist, so
the netlist bench counts a read as issued when a window bank is enabled
without a write. ``scripts/latency_probes.py`` finds these names in the
netlists and fails when one is missing or ambiguous.

Both latencies come out of the netlist simulation and match the RTL::

    latency: run                    recon to readable      read to SAD
    latency: RTL, partition 0       4 (limit 5)            8 (limit 9)
    latency: netlist, partition 0   4 (limit 5)            8 (limit 9)
    ...
    latency: netlist, partition 7   4 (limit 5)            8 (limit 9)
    latency: passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - recon to readable
     - read to SAD
     - result
   * - RTL, partition 0
     - 4
     - 8
     - pass
   * - routed netlists, partitions 0 to 7
     - 4
     - 8
     - pass
   * - routed partition with the sign-off copy of the top
     - 4
     - 8
     - pass

In every netlist run the beat is accepted at edge 88, the window macros take
the write at edge 91, the first read address is loaded at edge 204 and the
accumulated SAD is updated at edge 212, the same edges as on the RTL.

Run time: the Verilator build of the RTL bench took 88 s after the bench
changed and about 1 s when it is up to date. The cell models and the eight
netlist simulations took 9 s together, 13 s with the sign-off copy of the top.

Failing inputs
--------------

Each of these was run through ``make latency-netlist`` and ends as stated.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - limits 3 and 7
     - FAIL, every run 4 and 8 cycles over the limits
   * - top netlist with two extra flops on partition 0's ``win_valid``
     - FAIL, partition 0 recon to readable 6 cycles, the others 4
   * - partition netlist with the ``u_accumulator.row_valid`` flop replaced by
       an inverter
     - passes, read to SAD 7 cycles in every partition
   * - top netlist missing
     - FAIL, the file is named as missing
   * - partition netlist with ``u_sequencer.read_valid`` renamed
     - FAIL, no flop holds the register
   * - simulation time limit of 1 s (``LATENCY_TIME_LIMIT=1``)
     - FAIL, every simulation stopped and its SAD figure missing

The bypassed register shows that the figures follow the netlist. It passes
because the limits are upper bounds.

Not checked
-----------

The simulation has no delays, so it counts register stages only. Whether the
far partitions' paths close in one cycle is the static timing's result in the
sign-off runs. The beat is the first of a row-start update on channel 0 with
no search read contending, and the read is the first of the first search, so
a replayed read is not measured. The RTL leg covers partition 0 alone. The
netlist bench was compiled and run in the project's simulator and only linted in Verilator
(``--lint-only``, no errors, 2 minutes), not built and run there. The SRAMs
are the project's behavioural models.
