# Search partition settings of the 1.25 GHz grade

# The partition closes at 0.800 ns with the base's settings.
