# Flow settings that break the floorplan targets

# Signals allowed onto the top's M8 and M9 grid, and a denser start
export MDE_START_UTILIZATION = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
