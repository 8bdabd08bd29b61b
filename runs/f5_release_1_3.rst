P9, T9, E2, G2: release 1.3 in the working tree
===============================================

Release 1.3 is commit 67063ab. Its five configurations were built from that
commit and judged in whole runs with ``--record`` in the working tree, in two
waves: both partitions side by side (1,421 s), then both tops and the ECO.
The 1.1 GHz top and the ECO first failed their slack check by 0.3 ps of hold
on a scan path between two spare flops of one group::

    fail hold/func/FF: -0.000289 ns (at least 0), spare_27_flop_1/QN to spare_27_flop_0/SI

The flow had left that path at +3.0 ps. The top's ECO stage now repairs hold
to 6 ps, as the partition's does to 5 ps; the top was rebuilt, the ECO
rerouted on it (still M1 to M4 alone, every other net unchanged, no patch
wire closer to a clock wire than the rule), and both were judged again
(2,695 s)::

    SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade's top was rebuilt after the 1.1 GHz top's settings changed, and its
final DEF is byte for byte the one that its run judged. The own checks then
ran on those layouts::

    checks: all 14 passed            (make grade-checks)
    checks: all 13 passed            (make checks of the 1.1 GHz levels)
    eco-checks: all 11 passed        (make eco-checks)

The grade's cost against the 1.1 GHz levels, from ``make grade-cost``, is in
the README's table. Against release 1.2 the 1.1 GHz partition keeps its setup
(+172.3 against +172.5 ps) and gains hold (+3.9 against +3.0 ps); the top
keeps its setup (+88.9 against +89.0 ps) and gains hold (+5.5 against +2.8
ps), with 62 fewer placed standard cells since repair no longer sizes the
fixed spare flops. The core clock's insertion at SS rose from 332.6 to
348.8 ps at the top with the new spare groups and hold repair, and the ECO
adds 0.2 ps to it, against 3.4 ps in E1.

``make signoff`` and ``make release`` from a fresh clone with an empty build
folder, and ``make handoff handoff-check``, ran afterwards and are recorded
as F5, R4 and H4.
CI ran at commit 67063ab: 13 of 13 steps passed (``.ci/run`` with an empty ``HOME`` in a fresh clone), among them the lock, design and bench checks of both grade configurations.
