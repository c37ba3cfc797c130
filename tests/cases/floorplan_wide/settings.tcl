# Settings of the derivative's floorplan cases, as those of 2.0's cases.
# FLOORPLAN
# The cases carry eight flops, so their utilization is nearly all SRAM.
set CORE_UTILIZATION 34
set CORE_ASPECT_LIMITS {0.9 1.1}
set MACRO_PLACE_HALO {1.0 2.0}
set MACRO_CHANNEL_MIN 6.0

# PLACEMENT
set SCAN_CHAINS 4

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4
