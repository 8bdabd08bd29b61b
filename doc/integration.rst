Boomslang-ME integration notes
==============================

Boomslang-ME is delivered as one hardened top level, ``boomslang``, that
contains eight hardened instances of ``search_partition``. You place the top as
a macro in the encoder. This document gives what you need for that: the
outline and pins, the clocks and constraints, power, resets, scan and the
hand-off views. The behaviour at the ports is specified in *Boomslang-ME
interface specification*.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - value
     - note
   * - top outline
     - 408.780 x 212.220 um
     - long edge south, about 1.93:1
   * - partition outline
     - 99.036 x 92.340 um
     - eight copies, in two rows of four
   * - routing layers used
     - M1 to M7
     - M8 and M9 carry power only
   * - supply pins
     - M9
     - ``VDD`` and ``VSS``

The three wide streams leave the south edge in this order from west to east:
``recon_*``, ``cur_*``, ``result_*``, each bus in ascending bit order. The pixel
fabric abuts there. The ring, scan, clock and reset pins are on the west edge.

The outline is fixed at RTL freeze (commit ca586f0): 86,751 um\ :sup:`2` for
the top and 9,145 um\ :sup:`2` for each partition. From then on only a
documented change may move it.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - clock
     - period
     - note
   * - ``core_clk``
     - 0.909 ns
     - 10 ns in the ``shift`` mode
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``core_clk``

The constraints come in one SDC per mode, ``constraints/boomslang_func.sdc``
and ``constraints/boomslang_shift.sdc``. Port delays count from the mean clock
arrival at the block's port registers, so you can budget the wires outside the
block against the mean insertion delay of ``core_clk``.

.. list-table:: Port budgets in the ``func`` mode
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - input delay
     - output delay
   * - ``recon_*``
     - 410 ps
     - 455 ps
   * - ``cur_*``
     - 365 ps
     - 455 ps
   * - ``result_*``
     - 410 ps
     - 455 ps
   * - ``ring_*``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_*``
     - 40% of the period
     - 40% of the period

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. In
the ``shift`` mode every port gets 40% of the period.

The crossings between ``ring_clk`` and ``core_clk`` are bounded by
``set_max_delay -ignore_clock_latency``; there are no clock groups, so you keep
the checks when you merge the block's constraints into the chip's.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and are
synchronized inside. Hold ``core_rst_n`` low for at least 64 ``core_clk``
cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles and 8 ``core_clk`` cycles, with both clocks running.
After a core reset, the sender must restart every channel at the first
macroblock of a row.

Scan
----

Every flip-flop is a scan flop. There are 17 chains: chains 0 to 15 on
``core_clk``, chain 16 on ``ring_clk``. ``scan_en`` is both the shift enable and
the test enable of every clock gate. Shift runs at 100 MHz on both clocks.

Power
-----

The static drop limit of 3% per rail is shared between the levels: 1.5% inside
a partition and 1.5% at the top. The top's grid runs M8 and M9 straps of 2 um
for each rail every 10.8 um and is fed over its M9 pins. The drop figures of
the top assume supply bumps in rows 53 um apart with VDD and VSS alternating
every 21.6 um along each row, plus a VDD and VSS pair over the centre of each
partition. The feed points are listed under ``[power]`` in
``signoff/boomslang.toml``; if your bump map differs, the top's drop must be
measured again with your feed points. The SRAMs are taken
at 2.5 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeram7_128x64``.

Hand-off views
--------------

``make handoff`` builds the views of both levels under ``build/handoff/``: GDS,
abstract LEF, Liberty per corner, the final netlist, SPEF per corner and the
SDC of each mode. They are built, not committed.
