# CONGESTION ITERATIONS
# The bank's overflow falls slowly through the iterations: 41 gcells after
# the stock 50 and 19 after 100, which took 18 minutes. The detailed router
# clears what 40 leave at well under half that time.
set congestion_iterations 40
