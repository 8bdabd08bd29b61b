F6, R5, H5: release 1.4 from a fresh clone
===========================================

Release 1.4 was built from a fresh clone of commit c882e6a, whose design
files are those of commit df7c6a1 and whose sign-off records are those of
P10, T10, E3 and G3, with an empty build folder. Thread counts were the
defaults (8 for the partition, 6 for the top).

``make signoff`` (F6) built both levels of both grades to GDS, ran the ECO
``overrun`` on the routed 1.1 GHz top, ran the sign-off command whole on all
five configurations, then the own checks of both grades and of the ECO. It
took 6,310 s and ended with exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    checks: all 15 passed            (grade)
    checks: all 14 passed            (1.1 GHz)
    eco-checks: all 12 passed

The lock check has nothing to compare in a clone outside the project's own
workspace and is not applicable there; it passes in the working tree. The
``record`` check passed in all five runs. Every figure of the five reports
(86 to 100 each, run times left out) equals that of P10, T10, E3 and G3, so
the 1.1 GHz base and its ECO give every sign-off figure of release 1.3. The
own checks' figures equal the working tree's as well: the 92 block figures of
each grade, flat timing (grade +60.6 / +4.5 ps, ECO top +88.9 / +3.3 ps at
SS / FF), flat drop, scan chains, reset unknowns, latencies, spares and their
reach, and the drop-in comparison. Every own check read its sign-off run's
files, and the ``signed-inputs`` bad cases failed as they must::

    signed-inputs: the copy fails as it must: signed: FAIL  build/checks_1250mhz/signed_inputs/moved_cell/layout/final.def differs from build/search_partition_1250mhz/final.def in statement 15457: ...

``make release`` (R5) ran the release runs of all five configurations side by
side in the same clone. It was started once the five sign-off runs of F6 had
ended, while F6's own checks were still running, took 3,819 s and ended with
exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release: both bases, the ECO and both levels of the grade released

Every figure of the five release reports equals that of F6.

``make handoff handoff-check`` (H5) then built the views of both grades in
309 s, 70 files each with a manifest, from the base's partition and ECO'd
top and from the grade's levels. The load check read every view in OpenSTA
and KLayout, read the written SDCs back, and checked both abstracts' supply
pins and the feed map; its bad copies (a pin shape moved, an obstruction
dropped, a bump left out) failed as they must. It ended with exit 0.

CI was run with ``.ci/run`` under an empty HOME in a fresh clone of commit
df7c6a1: 13 of 13 steps passed in 1,481 s.
