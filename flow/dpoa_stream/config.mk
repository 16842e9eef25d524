# Stream partition settings, by stage of the flow

# synthesis
RESET_PORT = rst_n
BLACKBOXES =

# floorplan
# The core is fixed at RTL freeze, derived in the plan from the synthesized cells, their scan swap
# and measured growth and the register files at 54%. The height is 26 rows of 2.16 um, which keeps
# the register file pins on track, and the width 260 groups of eight sites.
CORE_WIDTH       = 112.32
CORE_HEIGHT      = 56.16
CELL_GROWTH      = 1.122
# placed utilization band, which puts the routed core within a point of 54%
UTILIZATION_BAND = 0.51 0.53
CORE_MARGIN      = 2.16
SRAM_CHANNEL     = 8.0
MACRO_HALO       = 1.0
PIN_LAYERS       = M4 M6
PIN_SPAN         = 0.33
# Each pin where release 1.3 placed it, on PIN_LAYERS within PIN_SPAN of the middle of its edge
PIN_PLAN         = flow/dpoa_stream/pins.txt
TAP_DISTANCE     = 25

# scan
SCAN_CHAINS      = 4
SCAN_FIRST_CHAIN = 0
SCAN_EXCLUDE     =

# spare cells
# One cluster over each logic region, at the place in its region (fractions of width and height)
# where release 1.3's placement put that unit's logic: the register block and the loop west of
# the register files, the ingress and the secondary store in the band north of them, the egress
# east. Each cluster can build a change of ECO 1's size, 22 gates and four flops.
SPARE_CLUSTERS  = regs west-south 0.35 0.8 \
                  loop west-north 0.65 0.4 \
                  ingress band-west 0.3 0.4 \
                  store band-east 0.6 0.4 \
                  egress east 0.5 0.45
SPARE_CELLS     = INVx1 6 BUFx2 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2 AOI22x1 2 OAI22x1 2 \
                  XOR2x1 1 XNOR2x1 1 SDFHx1 4
SPARE_VT        = L
SPARE_TIE       = TIELOx1_ASAP7_75t_R
SPARE_TIES      = 2
SPARE_ROW_WIDTH = 5.4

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
HOLD_EXTRACTED_INPUTS =

# routing
# Layer and share pairs by which global routing cuts its capacity
ROUTING_ADJUSTMENTS =
# Detailed routing starts only if setup misses by no more than this on global routes (ps)
ROUTE_SETUP_LIMIT   = 16

# GDS
# The register files have no layout in the kit and stay black boxes
GDS_BLACK_BOXES = fakeregfile_128x64

