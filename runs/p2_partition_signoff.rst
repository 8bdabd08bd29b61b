P2: partition to GDS and its first whole sign-off
=================================================

The current-store macros moved to the north of the centre, side by side with
an 8 um channel between them, ``current_left`` mirrored and
``current_right`` in R0 so that both pin edges face the centre channel, which
opens south onto the difference lanes. Neither is rotated, because turned M4
pins would cross the M4 tracks. The outline became 99.0 x 92.3 um at 52.0%
starting utilization, and the top could reach 1.93:1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup at SS
     - hold at FF
   * - placement
     - +150.8 ps
     - 
   * - clock tree
     - +117.8 ps
     - +14.2 ps
   * - global route
     - +136.1 ps
     - +15.0 ps
   * - routed, extracted
     - +148.4 ps
     - +13.7 ps
   * - sign-off
     - +153.0 ps
     - +13.0 ps

Global route ended with no overflow and detailed route on M2 to M6 with no
violation. The sign-off run ended OPEN with every check but ``record``
passing. Lines from its report::

    setup_slack_func_SS_ns 0.153   hold_slack_func_FF_ns 0.013
    clock_latency_ns 0.154   clock_skew_ns 0.013   port_skew_ns 0.005   clock_slew_ps 28.6
    router_violations 0   drc_violations 0   drc_stock_markers 15000
    power_mw 45.5   ir_drop_pct 0.64
    lines_percent 100   branches_percent 100   mutants_percent 100   control_mutants_percent 90

The first sign-off run failed ``electrical`` on four ports without a buffer
(``cur_valid``, ``win_valid``, ``scan_out[1:0]``); global placement now
buffers every port.

Open points. Hold repair added about 3,400 buffers, most on scan shift paths at
FF, against 3,770 flops. The IR drop figure feeds the grid over every M6 pin
shape of the partition, which is optimistic, since the top feeds it from M7
straps every 10.8 um. The power figure rests on the typical-only SRAM views
and is an estimate. The ECO stage found nothing to repair; it was exercised on
a copy at a 790 ps clock, where it took setup from -3.0 to +1.1 ps with an
incremental reroute and no violation.
