W1: where the 1.25 GHz grade's power goes
==========================================

This record reads the power of release 1.3's grade (runs G2, commit 67063ab)
before any change for release 1.4. All figures are sign-off's power check at
the typical corner on the sustained workload, with the SRAMs on their
typical-only Liberty views, so they are estimates.

Power by class
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - class
     - ``search_partition_1250mhz``
     - ``boomslang_1250mhz``, own cells
     - goal
   * - clock
     - 2.617 mW
     - 3.098 mW
     -
   * - sequential
     - 8.232 mW
     - 1.827 mW
     -
   * - combinational
     - 4.235 mW
     - 0.794 mW
     -
   * - macro (SRAMs, or the eight partitions at the top)
     - 21.074 mW
     - 289.271 mW
     -
   * - of which leakage
     - 0.794 mW
     - 0.068 mW
     -
   * - total
     - 36.159 mW
     - 294.989 mW
     - 32.4 and 265.5 mW

Largest contributors in the partition
-------------------------------------

From ``power/instances.tsv`` of the partition's run, by unit and by cell
class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit or class
     - power
     - cells
   * - six SRAMs
     - 21.07 mW
     - 3.50 to 3.53 mW each
   * - difference lanes (``u_lanes``)
     - 4.46 mW
     - 1,610, of which 1,024 ``difference`` flops take 2.65 mW
   * - synthesized logic without a unit name (adders, muxes)
     - 4.16 mW
     - 8,369
   * - clock tree buffers
     - 2.47 mW
     - 266 (193 ``BUFx6f`` leaves take 1.68 mW)
   * - pixel aligner
     - 1.88 mW
     - 742
   * - SAD accumulator
     - 1.53 mW
     - 582
   * - hold and other repair buffers
     - 0.07 mW
     - 1,496
   * - by class: ``SDFHx1`` and ``SDFHx2`` flops
     - 7.61 and 0.61 mW
     - 3,608 and 183
   * - by class: ``FAx1``
     - 1.59 mW
     - 1,938

At the top, 750 clock buffers take 2.91 mW of the own cells' 5.72 mW and
6,401 flops 1.83 mW.

What the figures show
---------------------

Each SRAM view charges 1.345 pJ on every rising and every falling clock
edge, with no condition on ``ce_in``, and 0.129 mW of leakage. In the
activity of the run every SRAM clock pin toggles at the full 2.5e9
transitions per second::

    set "::so::activity(g_window\[0\].u_bank.u_macro.clk)" {2.49998e+09 0.499996}

The activity of a gated clock is taken from the workload, not from the
clock. The reconstruction skid buffer's head entry at the top, for example,
is clocked in 37% of cycles and the current-block entry in 6%::

    set "::so::activity(u_recon_buffer.u_head_gate.u_cell.GCLK)" {9.17326e+08 0.183465}
    set "::so::activity(u_cur_buffer.u_head_gate.u_cell.GCLK)" {1.49741e+08 0.0299483}

A clock gate in front of each SRAM, opened by that macro's access, therefore
saves the edges without an access: about 27% of a window bank's and 4% of a
current bank's. The data pipeline's flops are already behind gates that open
on a valid read, and reads take about 95% of cycles, so further gating there
has little to give. The hold buffers take 0.03 mW. The logic's remaining
lever is cell size: the flow sizes cells up for setup and leaves the slack
that the met timing does not need.
