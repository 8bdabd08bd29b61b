F8, R7, H7: release 1.6 from a fresh clone
===========================================

Release 1.6 changes no layout. It binds the hand-off's parasitics, top views
and carried verdicts to the signed-off files, and runs CI side by side
(I1, I2). The release was built in a fresh clone with an empty build folder.
Thread counts were the defaults (8 for the partition, 6 for the top).

``make signoff`` (F8) ran at commit 21f2a9d, the last commit of release 1.5,
with 4 jobs a sign-off run and without ``--record``, so that each run's
record check compared its figures with ``runs/signoff.csv``. The commits
after it up to c662e68 change the hand-off's targets and scripts, the CI
script and its packages, ``tools/README.rst`` and the integration notes. Of
these, ``make signoff`` reads only the makefile that holds the hand-off
targets, whose ``signoff`` and ``release`` targets are unchanged. F8 built
every layout of the three builds and the ECO, signed off all seven
configurations, and ran the own checks of every build. It took 7,316 s and
ended with exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_partition_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    checks: all 15 passed            (1.25 GHz grade)
    checks: all 15 passed            (derivative)
    checks: all 14 passed            (1.1 GHz)
    eco-checks: all 12 passed

The lock check has nothing to compare in a clone outside the project's own
workspace and is not applicable there; it passes in the working tree.

* Each run's record check passed, so each run's main figures lie within 2%
  of release 1.5's recorded ones. Every figure of the seven reports (86 to
  100 each, run times left out) equals that of the working tree's runs of
  release 1.5.
* The final DEF, netlist and SPEF of all seven builds equal the working
  tree's byte for byte.
* The own checks' figures equal the working tree's: the 92 block figures of
  each build, the flat timing summaries and the flat drop reports (apart
  from the session's time and memory line), and the targets. The working
  tree's floorplan check of the 1.1 GHz partition predates the outline line
  that release 1.5 added, which F8 also passes.

``make handoff handoff-check`` (H7) ran in the same clone at commit c662e68,
after F8 and before R7, and took 513 s with exit 0. Each build got 72 files
with a manifest. Every listed SPEF equals a new extraction of its listed DEF
apart from the date line, and each top's views were written from a database
copy that holds the listed DEF and netlist::

    handoff: build/signoff/search_partition/parasitics/SS.spef is the extraction of build/signoff/search_partition/layout/final.def, 790187 lines equal apart from the date
    handoff: build/signoff/boomslang_overrun/parasitics/SS.spef is the extraction of build/signoff/boomslang_overrun/layout/final.def, 1502977 lines equal apart from the date
    handoff: build/handoff_work/boomslang/final.odb holds build/signoff/boomslang_overrun/layout/final.def, 79252 statements
    handoff: build/handoff_work/boomslang/final.odb holds build/signoff/boomslang_overrun/layout/final.v, 40489 statements

The grade's and the derivative's levels give the same lines (797,756 and
1,571,312 SPEF lines for the grade, 818,568 and 1,540,146 for the
derivative). Both sign-off runs of each build passed the verdict step, and
so did the five flat timing summaries and the flat drop report.

``handoff-bad-copy`` stopped on all five bad inputs in each build. The three
new ones for the released block::

    handoff: FAIL  build/signoff/search_partition_1250mhz/parasitics/SS.spef, the spef-ss of build/handoff_work/bad_copy/other_spef.files, differs from build/handoff_work/search_partition/extracted.spef, the extraction of build/signoff/search_partition/layout/final.def, at line 10034: '*10020 _09711_' against '*10020 _09712_'
    handoff: FAIL  build/handoff_work/bad_copy/moved.odb differs from build/signoff/boomslang_overrun/layout/final.def, the def of build/handoff_work/sources/boomslang.files, in statement 46155: '- best_captured_valid\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 187812 105030 ) N ;' against '... PLACED ( 187758 105030 ) N ;'
    handoff: FAIL  build/handoff_work/bad_copy/summary.txt line 2 (func ff hold) fails, and the pending list has no row overrun-flat-timing with -2.5 ps

The grade's partition SPEF carries the same design name and header as the
released partition's and first differs at line 10,034, in the name map. With
a pending row ``overrun-flat-timing`` that gives -2.5 ps, the hold miss
passes the verdict step.

Against the working tree's hand-offs of release 1.5, the three manifests
list the same 72 files, and differ only in the 10 files that carry a date or
a run time: both GDS files (header dates), the six SPEF files (``*DATE``
line), the flat drop report (session time) and the flat timing record (the
SPEF hashes). The hand-off adds no file to the manifest; the extractions,
the database copy and its written DEF and netlist stay in the work folder.

``make release`` (R7) ran the release runs of all seven configurations side
by side in the same clone at commit c662e68, with 2 jobs a run
(``SIGNOFF_JOBS=2``, 14 jobs on the 15 cores), after H7. It took 6,514 s and
ended with exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS search_partition_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release: both bases, the ECO, and both levels of the grade and of the derivative released

Every figure of the seven release reports equals that of F8.

Not done
--------

``make signoff`` was not run a second time at c662e68, since the commits
after 21f2a9d change nothing that it reads but the hand-off targets beside
it. The base, ECO and grade were not run whole in the working tree; their
layouts there are the clone's byte for byte.
