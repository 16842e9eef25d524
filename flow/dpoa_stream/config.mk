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
# Port registers held beside the span of the pins that they serve, widened by PORT_SPAN_MARGIN, up
# to PORT_DEPTH in from the die edge, with a lane of PORT_LANE at the core edge for the port
# buffers (um). A region is named with its edge, its pins and the registers' name prefixes.
PORT_DEPTH       = 9.0
PORT_LANE        = 1.5
PORT_SPAN_MARGIN = 1.0
PORT_REGIONS     = ports_west west in_*,cfg_* \
                       u_ingress.in_data_q,u_ingress.in_valid_q,u_ingress.in_sop_q,u_ingress.in_eop_q,u_regs.cfg_ \
                   ports_east east out_* u_egress.out_

# scan
SCAN_CHAINS      = 4
SCAN_FIRST_CHAIN = 0
SCAN_EXCLUDE     =

# spare cells
# One cluster for each unit, placed after global placement where the most registers of the unit
# stand within SPARE_ANCHOR_REACH (um), so that a metal-only change finds its gates beside the
# logic it changes. The port registers held at the edges are left out of that count.
SPARE_CLUSTERS  = regs core registers full u_regs. \
                  loop core registers full u_dpll. \
                  ingress core registers full u_ingress. \
                  store core registers full u_sdp_store. \
                  egress core registers full u_egress.
SPARE_ANCHOR_REACH = 5
SPARE_SET_full  = INVx1 8 BUFx2 1 NAND2x1 4 NOR2x1 4 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1 \
                  AOI22x1 1 OAI22x1 2 XOR2x1 1 XNOR2x1 1 SDFHx1 4 tie 2
SPARE_VT        = L
SPARE_TIE       = TIELOx1_ASAP7_75t_R
SPARE_ROW_WIDTH = 5.4

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
PLACE_DENSITY     = 0.62

# clock tree
# The register files hang on the entry net beside the tree, and must lead their launching
# registers by this band at the fast corner (ps): the low end is their hold, the high end keeps
# the registers' insertion down. Their buffers are tried from the fastest size on.
CTS_MAX_SKEW       = 20
# Registers a leaf buffer of the tree. Left to the tree builder, the netlist synthesized at 750 ps
# got leaves of about 40 registers and a mean insertion of 221 ps at SS, above the 217 ps target;
# at 28, about what release 1.7's leaves held, it came to 206 ps.
CTS_CLUSTER_SIZE   = 28
CLOCK_ENTRY_BUFFER = BUFx12f_ASAP7_75t_R
SRAM_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
SRAM_CLOCK_GATE    = ICGx8DC_ASAP7_75t_L
SRAM_CLOCK_ADVANCE = 45 55
# Logic clock gates from the smallest size on, and the clock slew at SS that their registers may see
# on estimated wires (ps); sign-off allows 60 ps at TT, about 75 ps at SS, and routing adds to the
# estimate. A group above the split slew with the largest gate is driven through two buffers.
CLOCK_GATE_SIZES        = ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
CLOCK_GATE_SLEW         = 50
CLOCK_GATE_SPLIT_SLEW   = 75
CLOCK_GATE_SPLIT_BUFFER = BUFx8_ASAP7_75t_R
# The write pair groups launch into the register files, whose advance is taken from the earliest of
# them, so they are split whatever their slew. Driven by its gate alone when its slew fell just
# under the split slew, one group clocked 5 ps earlier and the advance at FF came to 43 ps with the
# fastest register file buffer.
CLOCK_GATE_SPLIT_GROUPS = u_ebuf.u_write_pair0_gate.u_icg u_ebuf.u_write_pair1_gate.u_icg

# timing repair (ps)
SETUP_MARGIN = 10
HOLD_MARGIN  = 5
HOLD_EXTRACTED_INPUTS =
# The scan enable's tree gets a slew repair on extracted wires. Revision D's first layout left one
# INVx1 of it driving nine inverters at 348 ps at SS in sign-off, which the functional timing,
# with the enable held, does not see.
SCAN_ENABLE_REPAIR = 1

# routing
# Layer and share pairs by which global routing cuts its capacity
ROUTING_ADJUSTMENTS =
# Detailed routing starts only if setup misses by no more than this on global routes (ps)
ROUTE_SETUP_LIMIT   = 16

# GDS
# The register files have no layout in the kit and stay black boxes
GDS_BLACK_BOXES = fakeregfile_128x64


# views
# The top's budget views are made from the partition's models at these corners
LAYOUT_MODEL_CORNERS = slow fast
