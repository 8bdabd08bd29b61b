Design review
=============

The plan was reviewed before any design work by reviews that had only the
requirements and the plan, and again after the interface was specified. Each
review worked concrete cases through the plan and reported only faults that it
could show with a failing case. The table gives each fault, its severity, the
fix, and the bench run or flow run that covers it. Bench runs are named by
their plusargs (see *Boomslang-ME verification plan*).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At a row start, a reload of three blocks counted as one update gave 119
       updates for 120 searches in a row, so the next row's reload was released
       while the last macroblock still read its slots. Counting each block as
       an update instead deadlocked.
     - high
     - A window update is all that one macroblock needs: 93 beats at a row
       start, 31 after that, each ending with ``last``.
     - ``test=rows``, ``test=workload``
   * - 2
     - With packets (channel 1, m) then (channel 0, n), a sender that put
       update (channel 0, n+1) ahead of update (channel 1, m) held the recon
       stream for a search that needed the held update. Both streams stopped.
     - high
     - The sender contract in the interface specification: updates in the
       packet order of the macroblocks that they serve. The bench's sender
       asserts it.
     - sender assertions in every run; ``test=stress``
   * - 3
     - At a row start, 1,024 reads + 128 reload beats + 16 rows + 28 cycles
       of turnaround gave 1,196 cycles, 1,100.8 on average over a row of 120.
     - high
     - Line 31 is never read and is not sent; the turnaround is capped at 16
       cycles. Steady state is 1,087 cycles.
     - ``test=workload`` (``FIGURE cycles_per_mb``)
   * - 4
     - A write reaches the partition when the read address register already
       holds the next read. Dropping that read loses one row of one candidate
       group on every write, and the SADs are silently wrong.
     - medium
     - The colliding read is cancelled and issued again in the next cycle.
     - ``test=stress``; latency simulation (``make latency``)
   * - 5
     - Partitions leave reset some cycles after the top. A local best sent
       just before a reset reached the merge after it, and every later result
       of that reference was one macroblock off.
     - medium
     - The top's core logic stays in reset until the last stage of the
       partitions' reset pipeline has released.
     - ``test=resets``
   * - 6
     - With six or seven candidates per cycle the search takes 1,536 or 1,280
       reads; with nine or ten it still takes 1,024.
     - medium
     - ``CANDIDATES`` is 8.
     - trial synthesis cell count in runs/
   * - 7
     - In a flat area every half kept its first candidate, eight lines up, at
       a cost of 14 lambda instead of 2 lambda.
     - medium
     - Equal SADs are decided by the distance from the predicted vector of the
       partition's reference, then by search order; partitions have a
       ``reference`` strap.
     - ``test=texture``
   * - 8
     - A column of three macros is 105.6 um tall in a partition planned as
       106 um, leaving no room for halos.
     - medium
     - The halos are set explicitly and the partition height follows from
       them.
     - floorplan check in CI
   * - 9
     - The last macroblock row of a 540-line field holds 4 padding lines.
       Adding them to the current sum raised the weight one step for about
       half of all ratios.
     - low
     - Both sums cover only the field's lines; the field height is a register.
     - ``test=weights``
   * - 10
     - All partitions idle. The sender delivers a channel's row-start update
       and then the one-block update of the second macroblock, which goes to
       the free fourth slot, before the first packet. The plan's gate held
       that update until the first macroblock was searched, so the recon
       stream stopped, and the first packet never came.
     - high
     - ``recon_tag`` gains a ``start`` bit on the first beat of a row-start
       update. Only row-start updates wait for every search; a one-block
       update may run one macroblock ahead. The sender contract adds that a
       packet is never held back behind a later macroblock's window beat.
     - ``test=rows``
   * - 11
     - A core reset while the sender held the ``last`` beat of an update: the
       beat was accepted after the reset and counted as a whole update, so
       every later packet was paired with the wrong update and the results
       were wrong with no error.
     - medium
     - After a core reset, the top discards each partition's and channel's
       beats until one with ``start``, and the sender restarts each channel at
       a row start.
     - ``test=resets``

Also noted, not shown to fail: every east-west signal of the top runs in the
spine, an estimated 420 to 620 nets at the busiest cut, so the spine height is
set from global-route congestion.
