Runs
====

Each row is a run that reached the stage named. Slacks are the worst at the
slow corner (setup) and the fast corner (hold), in ps, from the flow's own
timing at that stage unless the row says sign-off. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 8 8 8 12 8 18

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - P1
     - partition
     - 6357282
     - placement
     - +151.4
     - 0
     - 
     - 
     - 
     - 78.1 x 116.1 um
   * - T1
     - top
     - 52acd84
     - global route
     - +56.1
     - 0
     - +10.0
     - 1,473 tracks over reserve, none over capacity
     - 
     - 408.7 x 212.2 um
   * - P2
     - partition
     - ca124bc
     - sign-off (OPEN)
     - +153.0
     - 0
     - +13.0
     - 0
     - 0
     - 99.0 x 92.3 um
   * - P3
     - partition
     - b3248c3
     - sign-off (PASS)
     - +153.0
     - 0
     - +13.0
     - 0
     - 0
     - 99.0 x 92.3 um
   * - T2
     - top
     - 6be4148
     - sign-off (FAIL: ir)
     - +106.1
     - 0
     - +1.75
     - 1,501 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - T3
     - top
     - 4939b2e
     - sign-off (OPEN: ir)
     - +47.4
     - 0
     - +4.8
     - 
     - 0
     - 408.8 x 212.2 um
   * - P4
     - partition
     - 49e9fef
     - sign-off, timing and routing checks (trial build)
     - +152.0
     - 0
     - +6.3
     - 0
     - 0
     - 99.0 x 92.3 um
   * - P5
     - partition
     - 6dbdc0f
     - power and IR from the top's feed points (P3 layout)
     - 
     - 
     - 
     - 
     - 
     - 99.0 x 92.3 um
   * - P6
     - partition
     - 49e9fef
     - sign-off (PASS, recorded)
     - +152.0
     - 0
     - +6.3
     - 0
     - 0
     - 99.0 x 92.3 um
   * - T4
     - top
     - 482a8a6
     - flat IR check on the T3 layout
     - 
     - 
     - 
     - 
     - 
     - 408.8 x 212.2 um
   * - T5
     - top
     - 49e9fef
     - sign-off (OPEN: ir, a fault of the command; recorded)
     - +72.9
     - 0
     - +4.3
     - 1,907 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - F1
     - both
     - 6dbdc0f
     - ``make signoff`` from a fresh clone (P3 partition flow)
     - +47.4
     - 0
     - +4.8
     - 
     - 0
     - 
   * - F2
     - both
     - b946e88
     - ``make signoff`` from a fresh clone (PASS, OPEN: ir)
     - +72.9
     - 0
     - +4.3
     - 
     - 0
     - 408.8 x 212.2 um
   * - R1
     - both
     - b946e88
     - release runs (partition PASS, top FAIL: ir)
     - +72.9
     - 0
     - +4.3
     - 
     - 0
     - 408.8 x 212.2 um
   * - P7
     - partition
     - 680731a
     - sign-off (PASS, recorded), pins at the top's landings
     - +146.3
     - 0
     - +6.0
     - 0
     - 0
     - 99.0 x 92.3 um
   * - T6
     - top
     - 680731a
     - sign-off (FAIL: electrical, port buffers lost in placement)
     - +51.1
     - 0
     - +0.4
     - 1,463 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - T7
     - top
     - 180e043
     - sign-off (PASS, recorded)
     - +119.2
     - 0
     - +2.9
     - 1,036 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um

   * - F3
     - both
     - ef1b509
     - ``make signoff`` from a fresh clone (both PASS, 11 own checks pass)
     - +119.2
     - 0
     - +2.9
     - 
     - 0
     - 408.8 x 212.2 um
   * - R2
     - both
     - ef1b509
     - release runs (both PASS, released)
     - +119.2
     - 0
     - +2.9
     - 
     - 0
     - 408.8 x 212.2 um
   * - P8
     - partition
     - dfc4356
     - sign-off (PASS, slack recorded), spare cells
     - +172.5
     - 0
     - +3.0
     - 2 tracks over reserve, none over capacity
     - 0
     - 99.0 x 92.3 um
   * - T8
     - top
     - dfc4356
     - sign-off (FAIL: record alone; figures recorded), spare cells
     - +89.0
     - 0
     - +2.8
     - 1,773 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - E1
     - top, ECO
     - 6d47d82
     - sign-off of the ECO ``overrun`` (PASS, recorded)
     - +89.0
     - 0
     - +2.8
     - 
     - 0
     - 408.8 x 212.2 um
   * - F4
     - both, ECO
     - 36cb48b
     - ``make signoff`` from a fresh clone (three PASS, 20 own checks pass)
     - +89.0
     - 0
     - +2.8
     - 
     - 0
     - 408.8 x 212.2 um
   * - R3
     - both, ECO
     - 36cb48b
     - release runs (three PASS, released)
     - +89.0
     - 0
     - +2.8
     - 
     - 0
     - 408.8 x 212.2 um
   * - G1
     - both, 1.25 GHz
     - 50996da
     - placed trial, then routed with the grade's patch (sign-off timing only)
     - +73.5 (top, sign-off)
     - 0
     - +5.5
     - 
     - 0
     - 408.8 x 212.2 um
   * - P9
     - partition
     - 67063ab
     - sign-off (PASS, recorded), spare groups in fenced runs
     - +172.3
     - 0
     - +3.9
     - 8 tracks over reserve, none over capacity
     - 0
     - 99.0 x 92.3 um
   * - T9
     - top
     - 67063ab
     - sign-off (PASS, recorded)
     - +88.9
     - 0
     - +5.5
     - 1,764 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - E2
     - top, ECO
     - 67063ab
     - sign-off of the ECO ``overrun`` rerouted at the clock rule's spacing (PASS, recorded)
     - +88.9
     - 0
     - +5.5
     - 
     - 0
     - 408.8 x 212.2 um
   * - G2
     - partition, 1.25 GHz
     - 67063ab
     - sign-off (PASS, recorded)
     - +67.9
     - 0
     - +5.0
     - 3 tracks over reserve, none over capacity
     - 0
     - 99.0 x 92.3 um
   * - G2
     - top, 1.25 GHz
     - 67063ab
     - sign-off (PASS, recorded)
     - +41.1
     - 0
     - +10.6
     - 2,533 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - F5
     - both, ECO, 1.25 GHz
     - bb5d8ce
     - ``make signoff`` from a fresh clone (five PASS, 38 own checks pass)
     - +88.9; +41.1 (grade)
     - 0
     - +5.5; +10.6 (grade)
     - 
     - 0
     - 408.8 x 212.2 um
   * - R4
     - both, ECO, 1.25 GHz
     - bb5d8ce
     - release runs (five PASS, released)
     - +88.9; +41.1 (grade)
     - 0
     - +5.5; +10.6 (grade)
     - 
     - 0
     - 408.8 x 212.2 um
   * - W2
     - partition, 1.25 GHz
     - 859b4a5
     - sign-off timing and power (SRAM gates: 32.07 mW)
     - +46.9
     - 0
     - +4.4
     - 
     - 0
     - 99.0 x 92.3 um
   * - W2
     - partition, 1.25 GHz
     - 859b4a5 and a scratch setting
     - sign-off timing and power (recovery after the tree: 32.13 mW, dropped)
     - +58.7
     - 0
     - +3.4
     - 
     - 0
     - 99.0 x 92.3 um
   * - W2
     - partition, 1.25 GHz
     - 859b4a5 and a scratch stage
     - flow's timing, sign-off power (recovery on the routed layout: 32.08 mW, dropped)
     - +31.8
     - 0
     - +5.2
     - 
     - 0
     - 99.0 x 92.3 um
   * - P10
     - partition
     - 67063ab
     - sign-off (PASS, recorded, figures of P9)
     - +172.3
     - 0
     - +3.9
     - 8 tracks over reserve, none over capacity
     - 0
     - 99.0 x 92.3 um
   * - T10
     - top
     - 67063ab
     - sign-off (PASS, recorded, figures of T9)
     - +88.9
     - 0
     - +5.5
     - 1,764 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - E3
     - top with the ECO
     - 67063ab
     - sign-off (PASS, recorded, figures of E2)
     - +88.9
     - 0
     - +5.5
     - 
     - 0
     - 408.8 x 212.2 um
   * - G3
     - partition, 1.25 GHz
     - df7c6a1
     - sign-off (PASS, recorded, 32.09 mW)
     - +60.7
     - 0
     - +4.6
     - 1 track over reserve, none over capacity
     - 0
     - 99.0 x 92.3 um
   * - G3
     - top, 1.25 GHz
     - df7c6a1
     - sign-off (PASS, recorded, 262.1 mW)
     - +52.0
     - 0
     - +12.0
     - 2,345 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - F6
     - both, ECO, 1.25 GHz
     - c882e6a
     - ``make signoff`` from a fresh clone (five PASS, 41 own checks pass)
     - +88.9; +52.0 (grade)
     - 0
     - +5.5; +12.0 (grade)
     - 
     - 0
     - 408.8 x 212.2 um
   * - R5
     - both, ECO, 1.25 GHz
     - c882e6a
     - release runs (five PASS, released)
     - +88.9; +52.0 (grade)
     - 0
     - +5.5; +12.0 (grade)
     - 
     - 0
     - 408.8 x 212.2 um

   * - C1
     - partition, derivative
     - dec6697
     - sign-off (PASS, recorded, 31.77 mW, 8,297.3 um2)
     - +162.6
     - 0
     - +3.9
     - 2 tracks over reserve, none over capacity
     - 0
     - 89.9 x 92.3 um
   * - C1
     - top, derivative
     - dec6697
     - sign-off (PASS, recorded, 258.7 mW, 78,752 um2)
     - +101.7
     - 0
     - +8.5
     - 3,259 tracks over reserve, none over capacity
     - 0
     - 371.1 x 212.2 um
   * - F7
     - all seven
     - 736a978
     - ``make signoff`` from a fresh clone (seven PASS, recorded, 56 own
       checks pass)
     - +88.9; +52.0 (grade); +101.7 (derivative)
     - 0
     - +5.5; +12.0 (grade); +8.5 (derivative)
     - 
     - 0
     - 408.8 x 212.2 um; 371.1 x 212.2 um (derivative)
   * - R6
     - all seven
     - 736a978
     - release runs (seven PASS, released)
     - +88.9; +52.0 (grade); +101.7 (derivative)
     - 0
     - +5.5; +12.0 (grade); +8.5 (derivative)
     - 
     - 0
     - 408.8 x 212.2 um; 371.1 x 212.2 um (derivative)
   * - F8
     - all seven
     - 21f2a9d
     - ``make signoff`` from a fresh clone (seven PASS, record checks
       compared, 56 own checks pass)
     - +88.9; +52.0 (grade); +101.7 (derivative)
     - 0
     - +5.5; +12.0 (grade); +8.5 (derivative)
     - 
     - 0
     - 408.8 x 212.2 um; 371.1 x 212.2 um (derivative)
   * - R7
     - all seven
     - c662e68
     - release runs (seven PASS, released)
     - +88.9; +52.0 (grade); +101.7 (derivative)
     - 0
     - +5.5; +12.0 (grade); +8.5 (derivative)
     - 
     - 0
     - 408.8 x 212.2 um; 371.1 x 212.2 um (derivative)
   * - K1
     - partitions: base, grade, derivative
     - dfa3b68
     - sign-off (three PASS, recorded); the layouts equal edc3291's
     - +150.0; +36.4 (grade); +169.3 (derivative)
     - 0
     - +4.1; +3.7 (grade); +6.1 (derivative)
     - 2 tracks; 4 (grade); 1 (derivative), none short
     - 0
     - 99.0 x 92.3 um; 89.9 x 92.3 um (derivative)
   * - K1
     - tops: base, ECO, derivative
     - dfa3b68
     - sign-off (three PASS, recorded); the layouts equal edc3291's
     - +96.5; +96.5 (ECO); +106.1 (derivative)
     - 0
     - +6.2; +6.2 (ECO); +10.1 (derivative)
     - 1,680 tracks; 3,530 (derivative), none short
     - 0
     - 408.8 x 212.2 um; 371.1 x 212.2 um (derivative)
   * - K1
     - top, grade
     - edc3291
     - sign-off (PASS, recorded)
     - +59.5
     - 0
     - +12.6
     - 3,106 tracks over reserve, none over capacity
     - 0
     - 408.8 x 212.2 um
   * - R8
     - all seven
     - 27408e7
     - release runs (seven PASS, released, record checks compared)
     - +96.5; +59.5 (grade); +106.1 (derivative)
     - 0
     - +6.2; +12.6 (grade); +10.1 (derivative)
     - 
     - 0
     - 408.8 x 212.2 um; 371.1 x 212.2 um (derivative)

Records
-------

* P1: trial synthesis and placement of the partition
* T1: top placement and the spine height
* P2: partition to GDS and its first whole sign-off
* P3: partition sign-off passes
* T2: top level to GDS and its first whole sign-off
* T3: the top's grid for the partitions' current
* P4: partition hold repair fixed at its cause
* P5: the partition's drop, fed as the top feeds it
* T4: static drop across both levels
* T5: both levels rebuilt on the new partition, with the own checks
* L1: both latencies on the routed netlists
* H1: hand-off views and their load check
* F1, F2: make signoff from a fresh clone
* R1: release runs of both levels
* P7: partition with its supply pins at the top's landings
* T6, T7: top level on the partition's landing pins and the new bump map
* F3, R2, H2: release 1.1 from a fresh clone
* P8, T8: both levels rebuilt with spare cells
* E1: the weights-overrun field as a metal-only ECO on the top
* F4, R3, H3: release 1.2 from a fresh clone
* G1: placed trial of the 1.25 GHz grade, and what closed it
* S2: every spare pin within the router's reach
* E2: the ECO rerouted at the clock rule's spacing, on the new base
* G2: the 1.25 GHz grade signed off
* P9, T9, E2, G2: release 1.3 in the working tree
* F5, R4, H4: release 1.3 from a fresh clone
* W1: where the 1.25 GHz grade's power goes
* W2: power recovery of the 1.25 GHz grade
* G3: the 1.25 GHz grade within the 1.1 GHz block's power
* P10, T10, E3, G3: release 1.4 in the working tree
* F6, R5, H5: release 1.4 from a fresh clone
* C1: the area-reduced derivative, and the released builds unchanged
* F7, R6, H6: release 1.5 from a fresh clone
* I1, I2: CI side by side within 20 minutes
* F8, R7, H7: release 1.6 from a fresh clone
* K1, H8, R8: scan_en timed in the shift mode, and the SRAMs' checks derated
