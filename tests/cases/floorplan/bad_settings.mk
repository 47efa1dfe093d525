# Flow settings that break the floorplan targets

# Signals allowed onto the top's M8 and M9 grid, and a denser start
export MDE_START_UTILIZATION = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9

# An outline narrowed after freeze
export DIE_AREA = 0 0 440.000 118.260
export CORE_AREA = 1.080 1.080 438.920 117.180
