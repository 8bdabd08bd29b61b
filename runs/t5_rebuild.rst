T5: both levels rebuilt on the new partition
============================================

Commit 49e9fef. The partition was rebuilt with the hold fix of P4 (run P6,
the same layout as the P4 trial, byte for byte, at 8 threads instead of 4),
its views written one corner a session, and the top rebuilt on them. Both
whole sign-off runs were then made with ``--record``, and ``make checks`` ran
every own check on the recorded layouts.

Sign-off
--------

::

    SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN boomslang (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  ir           0 of 2 items passed, 615 s
            fail drop/VDD: 3.0587 % (at most 1.5), 21.4 mV at u_partition_5 (255.582, 163.707)
            fail drop/VSS: 3.2493 % (at most 1.5), 22.7 mV at u_partition_0 (50.814, 49.977)

The first whole partition run failed only ``record``, since the cell area had
moved from 2,726 to 2,540 um2; the recorded run followed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - partition P3
     - partition P6
     - top T3
     - top T5
   * - setup at SS
     - +153.0 ps
     - +152.0 ps
     - +47.4 ps
     - +72.9 ps
   * - hold at FF
     - +13.0 ps
     - +6.3 ps
     - +4.8 ps
     - +4.3 ps
   * - placed standard cells
     - 16,562
     - 14,218
     - 19,638
     - 19,486
   * - hold buffers
     - 3,439
     - 1,126
     - 1,542
     - 1,505
   * - power on the workload (estimate)
     - 45.5 mW
     - 44.9 mW
     - 367.9 mW
     - 362.8 mW
   * - static drop, sign-off (estimate)
     - 0.64%
     - 0.71%, 0.66%
     - 3.10%, 3.29%
     - 3.06%, 3.25%

The partition's drop is now judged at the top's feed points (P5): 0.71% on
VDD and 0.66% on VSS for ``u_partition_0`` in the whole run, and 0.78% and
0.69% for ``u_partition_3`` in ``make signoff-partition-north``.

The worst hold paths of the top at FF meet by 4.3 to 6.0 ps. The first is a
shift path from ``u_weight_estimator.reference_stale[6]`` to
``u_packet_broadcast.g_column[0].column_data[56]/SI``, whose capture flop sits
behind the column's clock gate, 21 ps later than the launch leaf; the next are
``recon_data[31]`` and ``[61]`` into the recon skid buffer, whose minimum input
delay of 0 counts from a port register's early clock. Hold repair at the top
mends only the ends under its 6 ps margin and stops there, and extraction then
takes about 2 ps, which is what holds these ends at 4 to 6 ps.

Own checks
----------

``make checks`` ran scan shift through both partition chains and all 17 top
chains, the four-state reset check, flat timing, the flat IR check, the target
checks, the latency bench on the netlists, the block figures, the feed points
and the cell count. All passed but ``figures``, whose pin tables were not yet
in the documents; after ``make doc-pins`` it passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - result
     - limit
   * - flat timing, setup at SS, func and shift
     - +72.3 ps, +302.9 ps
     - 0
   * - flat timing, hold at FF, func and shift
     - +1.9 ps, +1.9 ps
     - 0
   * - flat IR, worst cell, VDD and VSS
     - 1.72%, 1.78%
     - 3%
   * - flat IR, partitions' M6 pins, VDD and VSS
     - 1.14%, 1.47%
     - 1.5%
   * - latencies on the routed netlists
     - 4 and 8 cycles
     - 5 and 9
   * - worst clock slew at SS
     - 56.7 ps
     - Liberty limit
   * - core clock insertion at SS, flat
     - 310.3 to 353.3 ps
     - 

The flat hold of +1.9 ps is on ``recon_data[61]`` into
``u_recon_buffer.tail_data[61]``. Its minimum input delay counts from a
reference register inside ``u_partition_5``, whose clock the flat run takes
through the partition's own tree, while the top's sign-off reads it from the
partition's timing model. The margin is thin but met. Inside a partition the
flat hold was +6.8 ps in a probe with the T3 top, close to its own +6.3 ps.

Not checked: a second workload, the fast and typical corners of the IR drop,
and the SRAMs beyond their typical-only views, on which power and drop rest.
