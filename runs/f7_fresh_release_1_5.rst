F7, R6, H6: release 1.5 from a fresh clone
===========================================

Release 1.5 was built in a fresh clone with an empty build folder. Thread
counts were the defaults (8 for the partition, 6 for the top), with 4 jobs a
sign-off run. The seven whole runs took ``--record``, so they are also the
recorded runs of release 1.5; the base, its ECO and the grade were not run
whole a second time in the working tree, since their layouts there are the
clone's byte for byte.

``make signoff`` (F7) was first started at commit 5035e01. It built every
layout of the three builds and the ECO in about 1,700 s, and then stopped at
the start of the partition wave: three parallel makes stamped the platform
copy at once, and one removed the shared temporary file under another::

    diff: build/platform/asap7.done.inputs.fresh: No such file or directory
    make[1]: *** [flow/grade.mk:48: grade-signoff-partition] Error 2

The stamp script now writes a temporary file of its own in each call (commit
736a978, which changes nothing else). The clone was moved to that commit and
``make signoff`` run again in the same build folder, so it took the layouts
of the first call, whose stamps were unchanged, and ran the seven sign-off
runs in two waves and the own checks of every build. It took 7,099 s and
ended with exit 0::

    SIGNOFF PASS search_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS search_partition_1250mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS search_partition_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boomslang_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang_overrun: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    checks: all 14 passed            (1.1 GHz)
    checks: all 15 passed            (1.25 GHz grade)
    checks: all 15 passed            (derivative)
    eco-checks: all 12 passed

The lock check has nothing to compare in a clone outside the project's own
workspace and is not applicable there; it passes in the working tree. With
``--record`` the record check writes the figures and compares none; the
clone's ``runs/signoff.csv`` was left unchanged by all seven, so every
recorded figure equals that of P10, T10, E3, G3 and C1.

* The final DEF, netlist and SPEF of all seven builds equal the
  working tree's byte for byte, and every figure of the seven reports (85 to
  99 each, run times left out) equals that of the working tree's runs.
* The own checks' figures equal the working tree's: the 92 block figures of
  each build, flat timing (ECO top +88.9 / +3.3 ps, grade +60.6 / +4.5 ps,
  derivative +101.5 / +4.6 ps at SS / FF), flat drop (derivative 1.155% and
  0.951% VDD, 1.045% and 0.646% VSS), scan chains, reset unknowns,
  latencies, spares and their reach, the drop-in comparison of the grade and
  the crossed floorplan check of the derivative.

CI was run with ``.ci/run`` under an empty HOME in a fresh clone of commit
736a978, at low priority beside F7's partition runs: 21 of 21 steps passed,
1,770 s of steps in 1,773 s wall time. An earlier CI at 3fac119 failed two
steps, since a run of the lock check alone judges nothing where the lock is
not at hand; those steps now run the lock with the design check.

``make release`` (R6) ran the release runs of all seven configurations side
by side in the same clone, with 3 jobs a run. It was started once the seven
sign-off runs of F7 had ended, while F7's own checks were still running,
took 5,434 s and ended with exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS search_partition_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release: both bases, the ECO, and both levels of the grade and of the derivative released

Every figure of the seven release reports equals that of F7.

``make handoff handoff-check`` (H6) built and checked the views of all three
builds in 497 s, in the same clone once F7 had ended and beside R6's runs: 72
files each with a manifest under ``build/handoff/``,
``build/handoff_1250mhz/`` and ``build/handoff_compact/``. Each level's
netlist, DEF and parasitics came through the matching with its sign-off run
(14 files listed for each partition, 18 for each top), the flat reports
through their records, and ``handoff-bad-copy`` failed as it must in all
three::

    handoff-bad-copy: the copy fails as it must: handoff: FAIL  build/handoff_work/bad_copy/run/layout/final.v differs from build/boomslang_overrun/final.v in statement 9629: ...
    handoff-bad-copy: the changed record fails as it must: handoff: FAIL  build/signoff/search_partition/parasitics/SS.spef differs from the partition-spef-ss that build/handoff_work/bad_copy read ...

Against the working tree's hand-offs of the three builds, the manifests
differ only in files that carry a date
or a run time: the GDS headers, the SPEF ``*DATE`` lines, the flat drop
report's session time and the flat timing record's hashes of those SPEF.
