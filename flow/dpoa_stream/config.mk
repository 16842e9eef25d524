# Stream partition settings, by stage of the flow

# synthesis
RESET_PORT = rst_n
BLACKBOXES =

# floorplan
# The core is sized from the synthesized cells and their scan swap, grown for the clock tree,
# repair and hold buffers and the taps, plus the register files, at 54% utilization and about 2:1.
# The growth is measured, not planned. Three routed layouts held 1.118, 1.138 and 1.110 times the
# synthesized and swapped cell area in cells and taps (stream-4, stream-7 and stream-8), and we take
# their mean. The plan's 1.175 had left stream-4 at 52.1%.
CORE_UTILIZATION = 0.54
CELL_GROWTH      = 1.122
CORE_ASPECT      = 0.5
CORE_MARGIN      = 2.16
SRAM_CHANNEL     = 8.0
MACRO_HALO       = 1.0
PIN_LAYERS       = M4 M6
PIN_SPAN         = 0.33
TAP_DISTANCE     = 25

# scan
SCAN_CHAINS      = 4
SCAN_FIRST_CHAIN = 0
SCAN_EXCLUDE     =

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
PLACE_DENSITY     = 0.62

# clock tree
# The register files hang on the trunk ahead of the tree, and must lead their launching registers
# by this much at the fast corner (ps).
CTS_MAX_SKEW       = 20
SRAM_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_R
SRAM_CLOCK_ADVANCE = 45

# timing repair (ps)
SETUP_MARGIN = 10
HOLD_MARGIN  = 5

# routing
# Layer and share pairs by which global routing cuts its capacity
ROUTING_ADJUSTMENTS =
# Detailed routing starts only if setup misses by no more than this on global routes (ps)
ROUTE_SETUP_LIMIT   = 16

# GDS
# The register files have no layout in the kit and stay black boxes
GDS_BLACK_BOXES = fakeregfile_128x64

# picture of the routed level, in pixels across
PICTURE_WIDTH = 600
