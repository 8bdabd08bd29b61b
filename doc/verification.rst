Boomslang-ME verification plan
==============================

The design is verified at the top level by a self-checking testbench that
drives the three streams and the register ring and compares every result word
with a bit-exact reference model. The testbench and the model were written from
*Boomslang-ME interface specification* alone, independently of the RTL. The
sign-off command runs the testbench in Verilator on the RTL and, later, on the
netlists, and draws mutants from the RTL to judge it.

Reference model
---------------

``tb/boomslang_model.sv`` is a transaction model. It keeps the windows and the
current macroblocks exactly as the beats and packets that the bench sent would
leave them, runs the full search of all 512 candidates of each partition with
the tie rules, forms the vectors with the parity correction, adds the
Exp-Golomb cost and picks the winner of each reference. At a field end it
computes the weights and offsets from its own sums. It also states the
pipeline latencies as named constants: 8 cycles from read address to
accumulated SAD and 4 cycles from pin to readable window.

Testbench
---------

``tb/boomslang_tb.sv`` instantiates the design once as ``dut``. Its sender
drives the recon and current streams from independent processes and asserts
the sender contract on itself: updates in packet order, one per macroblock and
partition, ``start`` and ``last`` on the right beats, the ``sum`` bit on exactly
one delivery of each pixel in the field, and packets never held back behind a
later window beat. A watchdog ends a run that hangs. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 40 60

   * - plusargs
     - content
   * - ``+test=workload``
     - four channels interleaved over whole rows with random texture and
       motion, no back-pressure; prints ``FIGURE cycles_per_mb`` and
       ``FIGURE candidates_per_cycle``; the power workload
   * - ``+test=stress +seed=1``
     - both input streams saturated, random gaps, random back-pressure on
       ``result_ready``
   * - ``+test=rows +seed=2``
     - row boundaries with four channels and with one channel, including the
       first two updates of a row sent before the first packet; per channel, a
       row whose every one-block update holds back its last beats and sends
       them 1,068 to 1,083 cycles after the last row of the packet before it,
       each partition at a different offset, so that for every partition and
       channel an update completes in the cycle in which the search before it
       is reported; then
       updates sent as early as the steering rule allows while packets are
       held back, so that the gate must hold beats
   * - ``+test=texture +seed=3``
     - flat and repeated-texture pictures with random predicted vectors, for
       the tie rules of both levels
   * - ``+test=weights +seed=4``
     - weighted prediction at a field height of 540 on macroblock row 33, a
       zero reference sum, weight clamping and both sum banks; fields of one
       macroblock, two per channel in each of two rounds, with
       ``result_ready`` held low until headers wait, so that every bank of
       every channel is cleared and summed again and field ends meet a nearly
       full result queue with an even and an odd count of motion words ahead;
       a ``STATUS`` clear of a channel's bit moved cycle by cycle over its
       field end by bisection, writes of the other bits at the cycles where
       the outcome changes, and ``WEIGHT`` reads bisected over the register's
       update
   * - ``+test=field +seed=5``
     - one whole field at a field height of 16, with negative and clamped
       offsets and the right-edge padding
   * - ``+test=extremes +seed=6``
     - largest SAD, largest ``LAMBDA``, extreme predicted vectors, picture
       edges
   * - ``+test=ring +seed=7``
     - writes and reads of every register, unmapped and read-only addresses,
       pass-through frames, responses passing through, a request while busy,
       frames back to back while a response is pending (with a request for
       this node among them), forwarded command words cut off by an idle
       cycle
   * - ``+test=resets +seed=8``, ``+seed=9``
     - core reset alone in mid-traffic, ring reset alone in mid-access, both
       together, each at its minimum length, swept over the cycles of a
       ring-to-core transfer (reads of ``IDENT`` and of a ``FIELD_HEIGHT``
       away from its reset value, and writes), with an access in the first
       cycle after each reset; from a random start state

The ECO ``overrun`` adds one run, carried in its patch with the model's
``weights_overrun`` bits, so that every ``STATUS`` read of the other runs
compares bits 9 to 6 too:

.. list-table:: Run of the ECO
   :header-rows: 1
   :widths: 40 60

   * - plusargs
     - content
   * - ``+test=overrun +seed=10``
     - a field end read and cleared in time, then one while ``weights_ready``
       is still set; each ``STATUS`` bit cleared alone; field ends of one
       channel back to back and of channels 1 to 3 interleaved; a write to
       bits 15 to 10 that changes nothing; ``STATUS`` kept through a ring
       reset; a clear of ``weights_ready`` and one of ``weights_overrun``
       moved cycle by cycle over a field end; a core reset with nine
       macroblocks in flight, after which ``STATUS`` reads 0 and the first
       field ends set no overrun. ``WEIGHT`` is read before each clear.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it shows
   * - ``make latency``
     - in simulation, the cycles from a beat accepted at the pin to the
       window write (and the first read that returns it), and from a read
       address to the accumulated SAD; fails above 5 and 9
   * - ``make latency-netlist``
     - the same bench on the RTL and on the routed top with the routed
       partition in each of the eight instances, probed at registers and
       window macro pins by name; fails above 5 and 9
   * - ``make scan-shift-partition``, ``make scan-shift-top``
     - a pattern shifted through every chain of the routed netlists
   * - ``make x-after-reset``
     - no control output unknown after reset, in a four-state simulation of
       the RTL and the synthesized top
   * - ``make check-floorplan``
     - the placed partition against its floorplan and scan targets
   * - ``make check-channels``
     - the plain channels of the top at most 12 um
   * - ``make check-feed-map``
     - the bump map keeps its pad rule; the release 1.0 map, whose pads
       overlap, must fail
   * - ``make supply-grid``
     - a full V6 array on every supply pin shape of every partition, none off
       them, every M7 strap joined to M8, and the top's M9 pins on the bumps;
       a copy with the partitions moved 0.6 um must fail
   * - ``make spare-cells``
     - every spare of both levels in the layout of every stage from global
       placement on, counted by role; a copy without one spare must fail
   * - ``make spare-access``
     - every spare pin of both routed bases reached by a short net of its own,
       all routed at once on M2 to M4; a copy of the top with a wire drawn
       over ``spare_8_oa21_0/A2`` must fail there
   * - ``make overrun-test``
     - the overrun run fails on the frozen sources and passes on the patched
       copy
   * - ``make overrun-netlist``
     - the overrun run on the routed netlists, with the partitions' sources:
       it fails on the base and passes on the ECO
   * - ``make overrun-latency``, ``make overrun-flat-timing``,
       ``make overrun-flat-ir``, ``make overrun-supply-grid``
     - the latencies, flat timing, flat drop and supply landings of the top
       with the ECO
   * - ``make overrun-spares``
     - the spares that the ECO takes and leaves, the masks that it changes
       and the nets that it reroutes

The ECO's own checks also hold every patch wire to the clock rule's spacing
from the clock wires (``make eco-clock-spacing``, which fails on a copy with
one patch segment moved beside a clock wire), run scan shift through every
chain of the ECO's routed netlist (``make overrun-scan-shift``), and look for
unknown control outputs after reset on the patched sources, the patched
synthesis and the ECO's routed netlist (``make overrun-x-after-reset``).

The 1.25 GHz grade
------------------

The grade is judged by release 1.2's testbench: the frozen testbench with the
testbench and model change of ``eco/overrun/``, overrun case included, on the
grade's copy of the sources. Its sign-off configurations run the bench,
coverage and mutants on that copy, and ``make grade-checks`` runs every own
check of the base on the grade's layouts and netlists, with the drop-in check
beside them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - checks
   * - ``make grade-checks``
     - scan shift, reset unknowns, flat timing and drop, targets, latencies on
       the routed netlists, block figures, the bump rule, cell counts,
       supply landings and spares, all on the grade's builds
   * - ``make grade-drop-in``
     - the grade top's outline, port order, pin shapes and supply bump shapes
       against the base's; a copy with ``recon_valid`` moved by 0.144 um must
       fail
   * - ``make grade-path-groups``
     - the worst setup slack by class of path at a stage of both levels, a
       report and no check

The latency check's RTL run uses the frozen sources, which the grade's patch
leaves cycle for cycle the same at the ports; the grade's latencies are
measured on its routed netlists.

The area-reduced derivative
---------------------------

The derivative's copy of the sources holds exactly what the ECO's copy holds,
which ``make compact-tree-equal`` shows in CI, so the ECO's bench runs in CI
stand for it there. Its own sign-off configurations run the bench with the
overrun case, coverage, mutants and the gate-level runs on its synthesized
and routed netlists, and ``make compact-checks`` runs every own check of the
base on its builds, held to its own floorplan settings and bump map, with
``make compact-floorplan-crossed`` beside them: the partition's floorplan
check must fail each build on the other's outline and utilization, and the
base's bump map must fail the derivative's die.

Timing sweeps
-------------

Some rules matter only when two events fall in one cycle, and the bench cannot
see inside the design. It moves one event by a cycle at a time against a
reference that it sees at the ports. The steering sweep counts from the
acceptance of a packet's last row, which starts the search when its update is
complete. Its offsets are centred on the cycle at which, in the present RTL,
the steering counts *U* and *S* of a partition and channel change together
(1,076 cycles after the packet), found with a copy of the RTL that reports it.
If the partition's latency changes by more than seven cycles, centre them
again. The field-end sweeps place the header so
that a ring command word arrives a chosen number of core cycles after it, and
find the cycle where the outcome changes by bisection.

A read across a core reset may end with ``error``, or return the register's
old value, or its reset value if it was served after the reset. A read that
returns the reset value without ``error`` before ``core_rst_n`` has risen is a
fault, because it can have been served neither before nor after the reset.

Not yet tested
--------------

When a ring write clears a ``STATUS`` bit in the cycle in which the core sets
it, the bit must stay set. At the ports this cannot be told apart from a write
one cycle later. The same holds for ``weights_overrun``: ``test=overrun``
requires its clear to give the same result as the ``weights_ready`` clear at
each of four cycles around the field end, which rests on the write reaching
the core at the same cycle in both accesses. ``test=weights`` therefore checks that a clear well before
the field end leaves the bit set and one well after clears it, finds the cycle
where the outcome changes, and checks that a write of the other bits never
loses the bit in the cycles around it. A ``LAMBDA`` write during traffic is
checked only loosely, since each macroblock may use the old or the new value.

One mutant of each draw of the sign-off check stays alive, because no legal
test can see it: a valid bit of a partition pipeline stage not cleared by
reset, in the macro stage (``pixel_aligner``) in earlier draws and in the
scoring stage (``local_best``, ``scored_valid``) in the current one. Each
such bit follows a stage that the same reset clears, and the shortest legal
core reset holds a partition in reset for many cycles, long enough for its
pipeline to empty. Each survived the sign-off command's mutant runs of the
bench.
