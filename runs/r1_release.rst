R1: release runs of both levels
===============================

In the fresh clone of F2 (commit b946e88), right after its ``make signoff``,
``make release`` ran the sign-off command with ``--release`` on each level.
The release bars allow nothing open, so the top's ``ir`` item, which the
pending list holds as a fault of the command, fails there::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  ir           0 of 2 items passed, 788 s
            fail drop/VDD: 3.0587 % (at most 1.5), 21.4 mV at u_partition_5 (255.582, 163.707)
            fail drop/VSS: 3.2493 % (at most 1.5), 22.7 mV at u_partition_0 (50.814, 49.977)
    SIGNOFF FAIL boomslang (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    release: not released: boomslang
    rc=2 elapsed=1661

Every other check of the top passed, and both levels' ``record`` checks found
the figures within 2% of runs/signoff.csv. The figures of both release runs
equal those of F2 and of the README's table: setup +152.0 ps and hold +6.3 ps
in the partition, +72.9 ps and +4.3 ps at the top, 1,083.6 cycles per
macroblock, 44.9 mW and 362.8 mW (estimates), 14,218 and 19,486 placed
cells, mutants 100% and 95% at both levels, coverage 100% and 100% in the
partition and 99.7% and 98.9% at the top.

``make handoff handoff-check`` in the same clone passed with 69 files (H1).
The partition is released; the top is handed off from its best routed
database and is not signed off.
