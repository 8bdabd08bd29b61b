T4: static drop across both levels
==================================

The top's sign-off ir check stayed open at 3.10% on VDD and 3.29% on VSS
(T3). It takes each partition's whole 45.48 mW as one load, joined to the
top's grid at one node on each of the partition's 17 M6 pin shapes, all on
the vertical line through the partition's centre. For ``u_partition_0`` that
line is x = 50.814 um, and the sign-off's own current report shows each
node feeding the two nearest M7 straps of its rail (VDD straps at 47.52 and
58.32 um, VSS straps at 46.496 and 57.296 um)::

    M6,47.5200,49.5930,M6,50.8140,49.5930,2.266e-03
    M6,50.8140,49.5930,M6,58.3200,49.5930,1.427e-03
    M6,46.4960,49.9770,M6,50.8140,49.9770,3.100e-03
    M6,50.8140,49.9770,M6,57.2960,49.9770,1.835e-03

and its voltage report reads the partition at the middle node::

    u_partition_0,VDD,M1,50.8140,49.5930,0.680861
    u_partition_0,VSS,M1,50.8140,49.9770,0.023056

Where that drop accrues
-----------------------

The table follows the current of ``u_partition_0`` from the bumps to the
injection node on the middle pin shape. Currents are summed from the
sign-off's current reports across each strap or via array. Resistances
come from the sheet resistances below and the shapes' widths in the top's
DEF (M9 and M8 straps 2 um, M7 straps 0.544 um, the partition's M6 pins
0.288 um), with lengths between array centres, and from the cut resistance
over the cut count of each array (V8 17 x 18, V7 26 x 7, V6 4 x 7). The
bumps over the partition's centre sit on the V8 arrays of the M8 straps,
so M9 carries almost none of this current (0.13 mA on VDD).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - segment
     - VDD mA
     - VDD ohm
     - VDD mV
     - VSS mA
     - VSS mV
   * - V8 array, bump on M9 to M8
     - 7.78
     - 0.021
     - 0.16
     - 10.83
     - 0.22
   * - M8 strap to the M7 strap (VDD 6.38 um, VSS 2.00 um)
     - 4.59
     - 1.071
     - 4.91
     - 7.44
     - 2.50
   * - V7 array, M8 to M7
     - 4.71
     - 0.045
     - 0.21
     - 6.39
     - 0.29
   * - M7 strap to the pin shape (VDD 4.36 um, VSS 1.43 um)
     - 1.33
     - 3.212
     - 4.27
     - 2.85
     - 3.00
   * - V6 array, M7 to M6
     - 1.97
     - 0.293
     - 0.58
     - 2.99
     - 0.88
   * - M6 pin, strap to injection node (VDD 3.29 um, VSS 4.32 um)
     - 2.27
     - 4.342
     - 9.84
     - 3.10
     - 17.64
   * - sum, against the report's 19.14 mV and 23.06 mV
     -
     -
     - 19.97
     -
     - 24.53

The sums come out 4% and 6% above the reported drops because lengths are
taken between array centres. Half of the VDD drop and three quarters of the
VSS drop lie on the few micrometres of M6 between the single injection
column and the nearest strap. In the real layout that current enters every
cell row along the whole pin shape, so the sign-off's figure measures its
own load model more than the grid.

Flat check
----------

``make flat-ir`` merges each partition's cells, SRAMs and supply wiring into
a copy of the routed top at its placement (south row FS, north row N),
drops the partition instances, and solves both rails in OpenROAD's static
IR analysis on 305,178 instances. Each instance takes its workload power
from its level's sign-off power report. Each SRAM carries its workload power
plus the specification's figure, as the partition's own sign-off run does:
5.60 mW for each ``fakeram_256x64`` (3.10 mW plus 2.5 mW) and 4.62 mW for
each ``fakeram7_128x64`` (3.12 mW plus 1.5 mW). The total is 367.92 mW, as
in the top's sign-off run. The rails are fed at the 144 VDD and 132 VSS
points of the top's sign-off configuration, each a 2 um square on its M9
strap. A zero-current probe cell with one M6 pin sits at the centre of each
of the 2,448 V6 arrays that land on the partitions' pins, so the solver
reports the voltage there.

The technology LEF carries no resistances, so the platform's RC settings
give M1 to M7 and the vias (1.268, 0.832, 0.654, 0.487, 0.463, 0.380 and
0.401 ohm per square, 17.2 ohm per cut on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7, 6.3 on V8). M8 and M9 take 8.4e-3 and 8.9e-3 kohm per um,
the platform's extraction rules at 40 nm width (0.00845 and 0.00889), which
is 0.336 and 0.356 ohm per square. The same units, resistances and power
applied to the partition alone, fed over its whole M6 pins, gave 0.64%
(4.46 mV) on VDD, the figure of the partition's own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, limit
     - VDD
     - VSS
   * - sign-off ir at the top, one load column per partition, 1.5%
     - 3.10% (21.7 mV)
     - 3.29% (23.1 mV)
   * - flat, worst cell, 3%
     - 1.727% (12.09 mV)
     - 1.794% (12.56 mV)
   * - flat, worst at the partitions' M6 pins, 1.5%
     - 1.149% (8.04 mV)
     - 1.483% (10.38 mV)
   * - flat, inside the partitions (worst cell less worst M6 pin)
     - 0.578% (4.05 mV)
     - 0.311% (2.18 mV)

The worst cells are current-store SRAMs (``u_partition_5/u_current_left``
on VDD, ``u_partition_6/u_current_left`` on VSS). The worst VDD pin level
is in ``u_partition_3`` at (166.32, 201.507) um, and the worst VSS pin
level is in ``u_partition_6`` at (402.896, 12.177) um, east of the last VSS
bump column at 372.496 um. That VSS figure leaves only 0.017 points of the
top's 1.5% share. Taken per partition, the worst cell less the worst pin
level of the same partition reaches 4.25 mV (0.61%) on VDD and 4.10 mV
(0.59%) on VSS, under the partition's own 1.5% share. Both rails passed in 184 s with 4 threads and
2,470 MB of peak memory. The figures rest on typical-only SRAM views and one
workload, so they are estimates.

The check was seen to fail twice. A copy of the top's DEF without its 39 M8
straps (the ``NEW M8 2000 + SHAPE STRIPE`` wires deleted, vias kept), run
with ``make flat-ir FLAT_IR_TOP_DEF=build/flat_ir_bad/final_without_m8.def
FLAT_IR_DIR=build/flat_ir_bad/run``, failed on the connectivity check, with unconnected M1 rails and
instances (PSM-0038, PSM-0039) and PSM-0069 on VDD, after 51 s and 1,934
MB. The good layout run with the pin limit lowered to 1.4% failed on the
VSS pin level at 1.483%.

Not checked: electromigration, the package and bump resistance (each source
is ideal), the top's layout alone with lumped partitions in this session
(only the partition alone was compared with its sign-off figure), and other
workloads or corners. The probe reads the node at the centre of each V6
array, not each cut.
