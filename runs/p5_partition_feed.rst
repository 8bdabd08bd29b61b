P5: the partition's drop, fed as the top feeds it
=================================================

Runs ``sp_ir_south`` and ``sp_ir_north`` (``signoff run --only power,ir``),
commit 6dbdc0f, on the routed partition of P3.

The partition's own sign-off run fed its grid over every M6 pin shape at
once, which is kinder than the top, whose M7 straps join the pins only every
10.8 um. The feed points are now the via arrays where the top's straps land on
the partition's M6 pins. ``scripts/partition_feed_points.py`` reads them from
the top's grid after its power stage and maps them into the partition's own
frame, for one south-row instance (``u_partition_0``, FS) and one north-row
instance (``u_partition_3``, N). Each rail has 153 points, 9 straps by 17 pin
stripes. The mirrored south row gives the same points as the north row of the
same column, because the straps' x positions do not change under FS and the y
positions are the partition's own stripes. The columns differ, since the strap
pitch does not divide the partition pitch, so the two instances were taken
from different columns.

The files ``signoff/search_partition.feed_u_partition_0.toml`` and
``feed_u_partition_3.toml`` are generated and committed. The whole run takes
the south-row file; ``make signoff-partition-north`` runs power and IR with the
other. ``make feed-points`` regenerates both from the top's grid and fails when
they differ, which was seen once with one point moved by 1 nm.

::

    PASS  ir           2 of 2 items passed, 379 s
            note: static, with ideal supplies: VDD at the 153 points of power.sources; VSS at the 153 points of power.sources

.. list-table:: Static drop of the partition, limit 1.5% per rail
   :header-rows: 1
   :widths: 40 20 20 20

   * - feed
     - VDD
     - VSS
     - run
   * - every M6 pin shape
     - 0.64%
     - 
     - P3
   * - top straps over ``u_partition_0`` (south row)
     - 0.71% (4.95 mV)
     - 0.66% (4.60 mV)
     - sp_ir_south
   * - top straps over ``u_partition_3`` (north row)
     - 0.78% (5.44 mV)
     - 0.69% (4.85 mV)
     - sp_ir_north

The power is 45.5 mW on the workload. Of it, 31.6 mW is the SRAMs': the
Liberty views' own 3.1 mW per macro plus the specification's 2.5 mW and 1.5 mW,
which the limits add to each instance. Both rest on typical-only SRAM views, so
these drops are estimates. The other four columns of the top were not run.
