F1, F2: make signoff from a fresh clone
=======================================

``make signoff`` was run in one piece in a fresh clone with an empty build
folder (a link to a new folder under ``/var/cache``), at 8 threads, with
nothing else from the working checkout.

F1, at commit 6dbdc0f, still built the P3 partition and the T3 top. It ended
with exit 0 after 2,013 s: the partition ``SIGNOFF PASS``, the top ``SIGNOFF
OPEN`` with ``ir`` alone open, and the own checks of that commit passed. It
showed that the whole target runs from committed files, which had not been
tried before.

F2, at commit b946e88, is the run that the README's figures rest on::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN boomslang (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    checks: all 10 passed
    rc=0 elapsed=2375

.. list-table:: Steps of F2
   :header-rows: 1
   :widths: 50 20 30

   * - step
     - minutes
     - result
   * - platform copy, partition synthesis and layout to GDS and views
     - 0.3
     - 
   * - partition sign-off, whole run
     - 9.9
     - PASS, ``record`` within 2% of runs/signoff.csv
   * - partition power and IR fed as the north row
     - 6.1
     - PASS, 0.78% and 0.69%
   * - top synthesis and layout to GDS
     - 0.7
     - 
   * - feed point check and top sign-off, whole run
     - 17.1
     - OPEN on ``ir``, ``record`` within 2%
   * - own checks (``make checks``)
     - 5.6
     - all 10 passed
   * - in all
     - 39.6
     - exit 0

Every figure equals the stage-by-stage runs P6 and T5: setup +152.0 ps and
hold +6.3 ps in the partition, +72.9 ps and +4.3 ps at the top, flat timing
+72.3 ps and +1.9 ps, flat drop 1.14% and 1.47% at the partitions' pins and
1.72% and 1.78% at the worst cell, the sign-off command's top drop 3.06% and
3.25%. The layouts are the same at a fixed thread count. ``lock`` is not
applicable in a clone outside the project's own folder, where the locked
copies are not found beside it; in the working checkout it passed.

The CI command ran in a second fresh clone at the same commit, with an empty
``HOME`` and a reduced environment: ``8 passed, 0 failed`` in 1,023 s.
