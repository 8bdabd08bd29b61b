F4, R3, H3: release 1.2 from a fresh clone
===========================================

Release 1.2 was built from a fresh clone of commit 36cb48b with an empty build
folder. The commits after 36cb48b change only documents and run records.

``make signoff`` (F4) rebuilt both levels to GDS, ran the ECO ``overrun`` on
the routed top, ran the sign-off command whole on the partition, the top and
the ECO, then the 12 own checks of the bases and the 8 of the ECO. It took
3,506 s and ended with exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    checks: all 12 passed
    eco-checks: all 8 passed
    make signoff rc=0 took 3506 s

The lock check has nothing to compare in a clone outside the project's own
workspace and is not applicable there; it passes in the working tree (P8, T8,
E1). The ``record`` check passed in all three runs, so every main figure is
within its tolerance of ``runs/signoff.csv``, and the figures of the report
files (slacks, cells, area, power, drop, wire length, coverage, mutants, nets
rerouted, cells added) equal those of P8, T8 and E1 exactly. So do the own
checks' figures: flat timing, flat drop, scan chains, latencies, spares taken
and left, masks changed.

``make release`` (R3) then ran the release runs of all three.

It took 2,590 s and ended with exit 0, every figure again equal::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    release: both levels and the ECO released
    make release rc=0 took 2590 s

``make handoff handoff-check`` (H3) took 137 s: 70 files with their
manifest, the top's views those of the ECO (its netlist holds the patch's
``eco_overrun`` nets), and the load check passing, with its four bad copies
failing as they must and ``make supply-grid`` on the ECO's layout.

CI (``.ci/run`` with an empty ``HOME``) passed 10 of 10 steps in 1,339 s at
commit 36cb48b, the ECO's lock, design and bench checks among them.
