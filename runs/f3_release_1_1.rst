F3, R2, H2: release 1.1 from a fresh clone
==========================================

At commit ef1b509 a fresh clone with an empty build folder (a link to a new
folder under ``/var/cache``) ran ``make signoff``, then ``make release``, then
``make handoff handoff-check``, with nothing taken from the working checkout.
The clone has no lock folder beside it, so the ``lock`` check had nothing to
compare there; the whole runs P7 and T7 in the working checkout passed it.
A CI run of commit 180e043 in another fresh clone shared the machine for the
first 16 minutes of F3.

F3 ended with exit 0 after 2,236 s::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    feed-map: PASS  60 VDD and 60 VSS bumps keep the rule
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    checks: all 11 passed
    rc=0 elapsed=2236

R2 ran the release bars of the sign-off command on both levels and ended with
exit 0 after 1,724 s::

    SIGNOFF PASS search_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boomslang: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release: both levels released
    rc=0 elapsed=1724

H2 built the hand-off from those layouts and checked it, exit 0 after 165 s:
70 files in the manifest, both abstracts' supply pins as stated (153 shapes a
rail on M6 in the partition, 60 bump shapes a rail on M9 at the top), every
written SDC read back clean, the broken copies failing as they must, and
``make supply-grid`` passing with its shifted copy failing::

    check-handoff: manifest matches all 70 files
    check-handoff: passed in 129 s
    supply-grid: PASS
    rc=0 elapsed=165

.. list-table:: Steps of F3 and R2
   :header-rows: 1
   :widths: 50 20 30

   * - step
     - minutes
     - result
   * - platform copy, partition synthesis and layout to GDS and views,
       partition sign-off, whole run
     - 13.0
     - PASS, the sign-off run alone 12.4 minutes
   * - bump rule, top synthesis and layout to GDS, top sign-off, whole run
     - 18.4
     - PASS, the sign-off run alone 17.3 minutes
   * - own checks, 11
     - 5.9
     - all passed
   * - release runs of both levels
     - 28.7
     - both released

Every figure of these runs equals the whole runs P7 and T7 and the README's
tables: setup +146.3 ps and hold +6.0 ps in the partition, +119.2 ps and
+2.9 ps at the top, flat timing +119.1 ps and +4.8 ps, 1,083.6 cycles per
macroblock, drop 0.66% and 0.58% in the partition and 0.55% and 0.61% at the
top by the command, 0.65% and 0.62% at the partitions' pins and 1.08% and
1.00% at the worst cell by the flat check, 31.9 mW and 258.9 mW (estimates),
14,233 and 19,255 placed cells, and all 92 block figures of ``make figures``.

Not run in the clone: CI, which ran separately (8 of 8 steps in 1,250 s at
commit 180e043, which differs from ef1b509 only in the two generated pin
tables, which CI does not read). CI ran again in a fresh clone with an empty
``HOME`` at commit cc8e2a6, after the release records: 8 of 8 steps passed in
1,009 s.
