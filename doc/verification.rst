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
       first two updates of a row sent before the first packet
   * - ``+test=texture +seed=3``
     - flat and repeated-texture pictures with random predicted vectors, for
       the tie rules of both levels
   * - ``+test=weights +seed=4``
     - weighted prediction at a field height of 540 on macroblock row 33, a
       zero reference sum, weight clamping and both sum banks
   * - ``+test=field +seed=5``
     - one whole field at a field height of 16, with negative and clamped
       offsets and the right-edge padding
   * - ``+test=extremes +seed=6``
     - largest SAD, largest ``LAMBDA``, extreme predicted vectors, picture
       edges
   * - ``+test=ring +seed=7``
     - writes and reads of every register, unmapped and read-only addresses,
       pass-through frames, responses passing through, a request while busy
   * - ``+test=resets +seed=8``, ``+seed=9``
     - core reset alone in mid-traffic, ring reset alone in mid-access, both
       together, each at its minimum length, swept over the cycles of a
       ring-to-core transfer, with an access in the first cycle after each
       reset; from a random start state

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
   * - ``make check-floorplan``
     - the placed partition against its floorplan and scan targets
   * - ``make check-channels``
     - the plain channels of the top at most 12 um

Not yet tested
--------------

These cases are specified but no run checks them yet: a ``STATUS`` bit set by
the core and cleared by the ring in the same cycle, a ``WEIGHT`` read that
lands on a field end, a forwarded ring word cut off by an idle cycle, and
back-to-back ring frames while a response is pending. A ``LAMBDA`` write
during traffic is checked only loosely, since each macroblock may use the old
or the new value.
