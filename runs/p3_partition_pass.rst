P3: partition sign-off passes
=============================

The second whole run of the partition failed ``mutants``, ``gatesim``,
``power`` and ``ir``, all for one cause: the simulator's generated C++ did not
compile against a testbench that was being extended at the time::

    ERROR mutants   make exited with 2: Vbench___024root__0_long1.cpp:303:107:
                    error: invalid conversion from 'WData' to 'WDataOutP'

It also failed ``record``, because the pending row for the missing record had
been removed after ``--record`` wrote ``runs/signoff.csv``, while ``power_mw``,
which that first recorded run measured, was not measured. Once the testbench
was complete the run was repeated on the same layout and passed every check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - P2
     - P3
   * - verdict
     - OPEN (record pending)
     - PASS
   * - setup at SS, hold at FF
     - +153.0 ps, +13.0 ps
     - +153.0 ps, +13.0 ps
   * - mutants caught, all and control
     - 100%, 90%
     - 100%, 95%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - power, IR drop
     - 45.5 mW, 0.64%
     - 45.5 mW, 0.64%

The power and drop figures rest on the typical-only SRAM views and are
estimates. The drop is fed over the partition's 17 M6 pin shapes.
