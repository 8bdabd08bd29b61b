T6, T7: top level on the partition's landing pins and the new bump map
======================================================================

The top was rebuilt on the P7 partition with three changes to its grid:

* Its M7 straps take their width (0.544 um), spacing (0.48 um), pitch
  (11.376 um) and offset from the partition's supply pins. At a ninth of the
  column pitch one pattern across the die lands on all 153 pin shapes of each
  rail of every partition, and every column keeps its straps through the south
  port band, both rows and the spine. Before, the straps stood every 10.8 um,
  at an offset from each partition's origin that differed by column (2.000,
  7.616, 2.432 and 8.048 um for VSS).
* The bumps follow the new map (``make feed-map``): 16 um pads at least 27 um
  apart, eight staggered rows 27 um apart, 60 bumps a rail. The release 1.0
  map, whose pads overlapped, fails the rule check.
* The top's M9 supply pins are the bumps' 2 x 16 um footprints on their straps
  instead of whole straps.

The stage checks found every partition at the same offset from the strap
pattern (3.488 um from the core's edge to the first VSS strap's centre), and
``make supply-grid`` found 2,448 full V6 arrays of 4 x 7 cuts on 2,448 pin
shapes, none off a pin shape, all 72 M7 straps joined to M8, and the 120 bump
pins on the map.

T6: port buffers lost in placement
----------------------------------

The first rebuild (T6) routed clean, and its whole run passed every check but
one::

    FAIL  electrical   12 of 13 items passed, 100 s
            fail port_buffers: 20 ports meet logic with no buffer or pad between: cur_data[21], recon_data[101], recon_data[10], recon_data[11], recon_data[15] and 15 more
    SIGNOFF FAIL boomslang (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The buffers were inserted before global placement (343 stream port buffers
kept in the south band), but the placer's timing-driven repairs, which are
kept, removed them from 20 inputs: in ``4_global_place.def`` ``cur_data[21]``
already drives ``_18135_`` and a register directly. The grid change altered
the placer's estimates enough to set this off; release 1.0 had lost none.
The stage now holds every port buffer untouched while it places and fails if
a port loses its buffer. T6's own figures (setup +51.1 ps, hold +0.4 ps) are
superseded.

T7: both levels signed off
--------------------------

With the buffers kept (413 through placement), global route left 1,036 tracks
over the reserve and none over the capacity (1,907 in T5), with the tightest
spot at 105% of what detailed routing can fill, by the west column in the
spine. The flow's slack at global route was +92.5 ps setup and +6.1 ps hold.
Detailed routing ended with no violation. The whole run, on the files of
commit 180e043 with ``--record``, passed::

    PASS  ir           2 of 2 items passed, 1079 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS boomslang: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In T6 the command's ``ir`` passed at the same figures and noted that nothing
failed under the pending row that had held its fault since T3, so the row was
removed before T7.

Where the command now loads a partition
---------------------------------------

The command's current report shows each partition's current entering the
top's grid through the V6 array on each of its pin shapes, with no M6 wire
between them. For ``u_partition_0`` on the strap at y = 49.593 um, the first
pin shapes at x = 5.808, 17.184 and 28.560 um (VDD) feed their M7 straps::

    M6,5.8080,49.5930,M7,5.8080,49.5930,5.125e-05
    M6,17.1840,49.5930,M7,17.1840,49.5930,4.444e-05
    M6,28.5600,49.5930,M7,28.5600,49.5930,3.288e-05

Summed over the partition, 153 such V6 nodes carry 45.53 mA on each rail,
the whole partition, and the report holds no M6 to M6 segment at the top.

The two figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - measure
     - rail
     - figure
     - worst point
   * - sign-off command, top
     - VDD
     - 0.548% (3.83 mV)
     - clkbuf_leaf_62_core_clk, (283.986, 115.560) um, spine
   * - sign-off command, top
     - VSS
     - 0.608% (4.26 mV)
     - clkbuf_leaf_42_core_clk, (125.226, 107.190) um, spine
   * - flat check, partitions' M6 pins
     - VDD
     - 0.654% (4.58 mV)
     - u_partition_4, (244.704, 6.393) um, lowest pin row
   * - flat check, partitions' M6 pins
     - VSS
     - 0.615% (4.31 mV)
     - u_partition_7, (368.816, 195.723) um, highest pin row
   * - flat check, top's own cells
     - VDD
     - 0.644% (4.51 mV)
     - (144.747, 1.620) um, south port band
   * - flat check, top's own cells
     - VSS
     - 0.565% (3.96 mV)
     - (125.118, 107.190) um, spine
   * - flat check, worst cell
     - VDD, VSS
     - 1.081%, 0.995%
     - in u_partition_3 and u_partition_6

Both measure the path from the bumps to the V6 arrays, with the same bumps and
the same workload power. On VSS they agree within 2%, and the worst top cell
of the flat check lies 0.1 um from the command's worst. On VDD the flat check
reads 19% more than the command. Its worst points lie along the south edge:
the port band and the south row's lowest pin row, both on the M7 straps below
the first VDD M8 strap (y = 10.75 um). There the command reads at most
2.85 mV (0.41%) in the port band. The two differ in how a partition's current
reaches its pins. The command's report loads the 17 pin rows of
``u_partition_4`` with 0.72 to 5.24 mA, high and low on alternate rows, and
the lowest row (y = 6.393 um) with 1.12 mA. The flat solution, with the
partition's own grid and cells merged in, spreads the same 45.57 mA over 0.96
to 4.10 mA a row and puts 2.42 mA on the lowest row, which passes through the
same short M7 segments as the port band. Both figures are inside the top's
1.5%, and the flat check's margin there is 0.85 points on VDD and 0.89 on VSS.
The flat currents come from a scratch run of the flat check's session with
current output for VDD, which is not part of ``make flat-ir``.

The east end of the south row, where release 1.0 left VSS 0.017 points from
the limit in ``u_partition_6`` at (402.9, 12.2) um, is now fed by the bumps at
x = 388.696 and 394.096 um: ``u_partition_6`` reads 0.536% on VSS at its pins.
The worst VDD pin of ``u_partition_3``, checked the same way, reads 0.530%.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T5
     - T7
   * - sign-off verdict
     - OPEN, ``ir`` pending
     - PASS
   * - setup at SS, hold at FF, sign-off
     - +72.9 ps, +4.3 ps
     - +119.2 ps, +2.9 ps
   * - flat timing on the sign-off extraction, setup and hold
     - +72.3 ps, +1.9 ps
     - +119.1 ps, +4.8 ps
   * - drop, sign-off command, VDD and VSS
     - 3.06%, 3.25%
     - 0.55%, 0.61%
   * - drop at the partitions' pins, flat, VDD and VSS
     - 1.14%, 1.47%
     - 0.65%, 0.62%
   * - drop at the worst cell, flat, VDD and VSS
     - 1.72%, 1.78%
     - 1.08%, 1.00%
   * - power on the workload, block (estimate)
     - 362.8 mW
     - 258.9 mW
   * - placed standard cells, top
     - 19,486
     - 19,255

The power and drop figures rest on the typical-only SRAM views and are
estimates. Not checked: electromigration, and the bumps' and package's own
resistance, which each feed point leaves out.
