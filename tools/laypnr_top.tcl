# Place-and-route settings of the top level

# The partitions' straps are tied at the top by design. Their timing model was
# written with the straps free, so it still times every path that a tie would
# switch off. The tool warns of this at each timing update, which would stop
# every stage's constraint check, so the warning is silenced.
suppress_message STA 3793
