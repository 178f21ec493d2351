# Blustery-TCN stage settings

# Floorplan: the fixed core outline, 56% utilization at width to height 4:5
# on the netlist of the RTL freeze
CORE_WIDTH = 193.104
CORE_HEIGHT = 241.920
CORE_MARGIN = 4.32
# Targets that make check-floorplan holds the placed block to
CORE_UTILIZATION = 56
CORE_ASPECT = 0.8

# Macros
MACRO_HALO = 2
ROW_MIN_WIDTH = 14
SRAM_CENTRE_GAP = 24
SRAM_STACK_GAP = 1.08

# Scan
SCAN_CHAINS = 24

# Placement
PLACE_DENSITY = 0.60

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
