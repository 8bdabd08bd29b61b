# Top level settings of the 1.25 GHz grade

# Repair hold in the ECO stage to a margin in ps
# Sign-off timed a scan path between two spare flops in the south band 6 ps
# below the flow's own extraction, where the flow left it at +2.7 ps.
set eco_hold_margin 6
