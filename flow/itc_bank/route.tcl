# CONGESTION ITERATIONS
# The bank's overflow falls slowly through the iterations: 74 gcells were
# left after 40 and 19 after 100, which took 18 minutes.
set congestion_iterations 40

# REPAIR
# The incremental routing after repair restarted its 50 iterations for each
# gated clock net whose spacing rule it dropped (GRT-0273), over half an hour
# without an end. The tree stage leaves +24.1 ps of setup and +13.9 ps of
# hold, so the bank goes to detailed routing unrepaired and the final
# reports show what the wires changed.
set route_repair 0
