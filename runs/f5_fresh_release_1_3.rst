F5, R4, H4: release 1.3 from a fresh clone
===========================================

Release 1.3 was built from a fresh clone of commit bb5d8ce, whose design
files are those of commit 67063ab, with an empty build folder. Thread counts
were the defaults (8 for the partition, 6 for the top).

``make signoff`` (F5) built both levels of both grades to GDS, ran the ECO
``overrun`` on the routed 1.1 GHz top, ran the sign-off command whole on all
five configurations, then the own checks of both grades and of the ECO. It
took 5,703 s and ended with exit 0::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    checks: all 14 passed            (grade)
    checks: all 13 passed            (1.1 GHz)
    eco-checks: all 11 passed

The lock check has nothing to compare in a clone outside the project's own
workspace and is not applicable there; it passes in the working tree. The
``record`` check passed in all five runs. Every figure of the five reports
(86 to 100 each, run times left out) equals that of P9, T9, E2 and G2, and so
do the own checks' figures (scan chains, reset unknowns, latencies, flat drop,
clock slew, cell counts, spares, masks, drop-in), with two exceptions, both
in flat timing:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - flat timing, worst at SS and FF
     - working tree
     - fresh clone
     - parasitics read
   * - 1.1 GHz top with the ECO
     - +88.9 / +4.2 ps
     - +88.9 / +3.3 ps
     - sign-off's, both levels
   * - 1.25 GHz top
     - +34.5 / +5.1 ps
     - +41.1 / +5.1 ps
     - sign-off's, both levels

The flat check takes a level's sign-off netlist and extraction unless the
level's own layout files are newer. In the working tree the partition's
``final.v`` and ``final.spef`` had been written again at 01:49, after its
sign-off run had copied them at 00:17, so the ECO's flat run read the
partition's layout extraction; the grade's read the layout's own files at
both levels. In the fresh clone nothing was written after its run, and both
checks read sign-off's extraction. The hold path at +3.3 ps runs from
``recon_data[7]`` into ``u_recon_buffer.out_data[7]``; it is timed against the
register nearest the mean clock arrival, which is a top register at 198.9 ps
here and a partition register at 199.8 ps on the layout's extraction. The
README now gives the fresh clone's figures.

``make release`` (R4) then ran the release runs of all five side by side. It
took 3,528 s and ended with exit 0, every figure again equal to F5's::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS boomslang_overrun: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS search_partition_1250mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang_1250mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release: both bases, the ECO and both levels of the grade released

``make handoff handoff-check`` (H4) took 274 s and ended with exit 0. It
wrote 70 files with their manifest for each grade (``build/handoff/``, 286.1
MB, with the ECO's top; ``build/handoff_1250mhz/``, 291.9 MB). The load
check passed on both (103 and 115 s), with its bad copies failing as they
must, and so did the supply-grid check on each top, with its shifted copy
failing. The hand-off's own timing of the tops::

    handoff-timing: pass  boomslang func ss setup worst 88.9 ps        (1.1 GHz, with the ECO)
    handoff-timing: pass  boomslang func ff hold worst 5.5 ps
    handoff-timing: pass  boomslang func ss setup worst 41.1 ps        (1.25 GHz)
    handoff-timing: pass  boomslang func ff hold worst 10.5 ps

An earlier ``make handoff`` in the working tree stopped, as its source check
should, because the grade top's GDS had been streamed again after G2 judged
it (same DEF, new file)::

    handoff: FAIL  build/boomslang_1250mhz/boomslang.gds has changed since build/signoff/boomslang_1250mhz judged it; run its sign-off again

The fresh clone's hand-off is therefore the one of record.

CI (``.ci/run`` with an empty ``HOME``, fresh clone of commit a8081f0, which
adds this record) passed 13 of 13 steps in 1,429 s.
