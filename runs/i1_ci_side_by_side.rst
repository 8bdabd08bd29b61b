I1, I2: CI side by side within 20 minutes
=========================================

Release 1.5's CI ran its 21 steps one after another. At commit 736a978 they
took 1,770 s of steps, beside F7's sign-off runs, and release 1.4's 13 steps
had taken 1,481 s. The two function runs with mutants and coverage take most
of it. A serial CI trial with each step under ``/usr/bin/time``, beside F8,
measured these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - step
     - wall
     - user and system
     - peak memory
   * - function run of ``boomslang`` (-j 8)
     - 597 s
     - 2,149 s
     - 2.2 GB
   * - function run of ``search_partition`` (-j 8)
     - 401 s
     - 1,028 s
     - 2.2 GB
   * - bench run of ``boomslang_overrun`` (-j 8)
     - 133 s
     - 181 s
     - 1.8 GB
   * - bench runs of the grade's two levels (-j 8)
     - 150 s each
     - 205 s and 200 s
     - 1.8 GB
   * - the other 16 steps
     - 322 s
     - 574 s
     - 1.3 GB or less

Each function run builds three simulation models (bench, coverage and
mutants). At -j 8 the sign-off command builds them at once with 4 compiler
jobs each, 12 in all, and then runs the tests and mutants on fewer threads,
so a run's average is about 3.6 threads. The steps are mostly independent,
so they fit side by side.

What changed
------------

``scripts/ci.sh`` now runs the steps side by side:

* The kit's copy and the three patched copies of the sources are made first,
  one after another, because most later steps read them and parallel makes
  would copy them at once.
* Each step has a thread count pinned in its command line (``-j`` of the
  sign-off command, ``THREADS`` of the flow) and runs under ``taskset`` on as
  many cores of its own. Where a tool starts more threads than it was given,
  as the command's model builds do, they share those cores, so the threads in
  flight never exceed the machine's 15 cores.
* A step starts once the steps that it needs have passed. Ready steps start
  in the list's order, and one that does not fit holds back the rest, so a
  large step is never starved by smaller ones. A step whose prerequisite
  fails is not run and counts as failed.
* The top's synthesis is a step of its own. The tops' early runs then need 2
  cores instead of the synthesis's 8.
* Each step's log is kept in ``build/ci/``. Its verdict and time are printed
  as it ends and written to ``build/ci/steps.txt``, and the script ends with
  the count of passed and failed steps and fails when any step failed.

Every step of release 1.5 is kept with what it judges. The flow steps keep
the flow's own 8 threads, so the partition that CI places is the one that
``make signoff`` places. No work is shared between steps.

Runs
----

Two runs of ``.ci/run`` on an otherwise idle machine, each in a fresh clone
of commit c662e68 with an empty HOME and an empty build folder:

* I1: 24 of 24 steps passed, 573 s from start to end, apt included.
* I2: 24 of 24 steps passed, 583 s.

The machine's memory in use peaked at 12.0 GB during I2 (1.2 GB before it),
and the one-minute load at 10.8. A third run at commit 4a8d71c, which
changes only documents and run records after c662e68, passed 24 of 24 steps
in 661 s.

.. list-table:: Step times in s: release 1.5 serially, beside F7; I1 and I2 side by side, idle
   :header-rows: 1
   :widths: 36 12 8 10 10

   * - step
     - release 1.5
     - cores
     - I1
     - I2
   * - platform (within the first step before)
     - 
     - 1
     - 3
     - 2
   * - eco-tree
     - 1
     - 1
     - 0
     - 1
   * - grade-tree
     - 0
     - 1
     - 1
     - 0
   * - compact-tree
     - 0
     - 1
     - 0
     - 1
   * - flow-partition
     - 10
     - 8
     - 7
     - 7
   * - equivalence-partition
     - 6
     - 4
     - 5
     - 4
   * - floorplan-check
     - 8
     - 8
     - 7
     - 6
   * - flow-partition_compact
     - 6
     - 8
     - 7
     - 7
   * - floorplan-check_compact
     - 6
     - 8
     - 7
     - 5
   * - floorplan-crossed_compact
     - 1
     - 1
     - 2
     - 2
   * - synth-top (within early-top before)
     - 
     - 8
     - 2
     - 3
   * - synth-top_compact (within early-top_compact before)
     - 
     - 8
     - 3
     - 2
   * - early-partition
     - 39
     - 2
     - 57
     - 57
   * - early-partition_compact
     - 35
     - 2
     - 59
     - 59
   * - early-top
     - 45
     - 2
     - 64
     - 69
   * - early-top_compact
     - 48
     - 2
     - 65
     - 68
   * - function-boomslang_overrun
     - 146
     - 2
     - 137
     - 137
   * - function-search_partition_1250mhz
     - 143
     - 2
     - 136
     - 137
   * - function-boomslang_1250mhz
     - 153
     - 2
     - 143
     - 140
   * - design-search_partition_compact
     - 8
     - 1
     - 13
     - 14
   * - design-boomslang_compact
     - 7
     - 1
     - 13
     - 14
   * - latency
     - 83
     - 4
     - 83
     - 80
   * - function-search_partition
     - 344
     - 4
     - 527
     - 536
   * - function-boomslang
     - 681
     - 7
     - 565
     - 577
   * - whole run
     - 1,770 of steps (1,773 wall)
     - 15
     - 573 wall
     - 583 wall

The top's function run is the longest path: it starts at 4 s and ends last.
The partition's function run starts at about 40 s, once the flow steps ahead
of it have ended, and ends within 10 s of it on its 4 cores.

A failed step
-------------

In a scratch copy of the new script, beside F8, the latency step's limit of
the reconstruction path was set from 5 to 3 cycles, where the simulation
measures 4. That step failed, the other 23 passed, and ``make ci`` ended with
exit 2::

    == latency FAILED in 112 s; last lines of build/ci/latency.log:
       reconstructed row at the pin to readable: 4 cycles (limit 3)
    failed steps: latency
    23 passed, 1 failed
    make: *** [Makefile:276: ci] Error 1

No test of the CI script was committed. An earlier trial beside F8 also
ended with one failed step, but only because a sign-off run of a stopped
trial before it had written into its output folder; it is not counted.

Not done
--------

The release 1.5 column was measured beside F7, so it is slower than an idle
serial run would be. No serial run was repeated on an idle machine.
