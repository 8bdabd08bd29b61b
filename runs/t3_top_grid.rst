T3: the top's grid for the partitions' current
==============================================

The drop of T2 came from a grid sized for the top's own cells. The partitions
draw 363.8 mW of the top's 367.9 mW, and sign-off takes each partition's
current as one load at its centre. Two changes were made and judged with
``--only power,ir`` before the whole run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - grid and feed
     - VDD
     - VSS
   * - T2: M8 and M9 1.6 um at 21.6 um, bumps in a checkerboard, 43.2 by 53 um
     - 8.04%
     - 9.15%
   * - M8 and M9 2 um (the layers' widest) every 10.8 um per rail, bumps
       alternating every 21.6 um along rows 53 um apart
     - 3.59%
     - 3.95%
   * - plus a VDD and VSS bump pair over each partition's centre
     - 3.10%
     - 3.29%

A bump pair right over the load point moved the drop by only 0.5 point, so
what is left lies in the grid next to that single point. The partition's
current really enters through its 17 M6 pin shapes, spread over its area;
no check of the project's own measures that yet, and the item stays open.

The denser M8 straps cost setup at the top, since their vias take M7 tracks:
the whole run read +47.4 ps at SS (T2: +106.1 ps) and hold +4.8 ps at FF.
Every other check passed. Flat timing across both levels on the same build
read +47.4 ps of setup at SS and +4.7 ps of hold at FF, and every scan chain
shifted clean.

The whole run that wrote the figures to ``runs/signoff.csv`` failed only
``record``, because its pending row was still listed; with the row removed, a
second whole run on the same build (commit 2a86c6b) ended::

    SIGNOFF OPEN boomslang (not signed off): 29 passed; open: ir
