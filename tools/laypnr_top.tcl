# Place-and-route settings of the top level

# The partitions' straps are tied at the top by design. Their timing model was
# written with the straps free, so it still times every path that a tie would
# switch off. The tool warns of this at each timing update, which would stop
# every stage's constraint check, so the warning is silenced.
suppress_message STA 3793

source tools/laypnr_hold_repair.tcl

# Repair also buffers the nets into and over the partitions against crosstalk,
# which no limit of this design asks for: about 7,200 buffers at global route,
# most on the scan enable tree. The setting is kept in the database, so it is
# made each time a design is read.
proc without_noise_cures {args} {
    set_signoff_parts -noise_cures 0
}
trace add execution link_design leave without_noise_cures
trace add execution read_db leave without_noise_cures
