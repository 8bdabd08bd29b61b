# Top level settings of the 1.25 GHz grade

# Repair hold in the ECO stage to a margin in ps
# Sign-off timed a scan path between two spare flops in the south band 6 ps
# below the flow's own extraction, and flat timing reads the input ports' hold
# up to 7 ps below the top's own sign-off, since the mean clock arrival over
# the block's registers, which the port budgets count from, sits earlier than
# the top's own. The ECO stage therefore keeps 14 ps.
set eco_hold_margin 14
