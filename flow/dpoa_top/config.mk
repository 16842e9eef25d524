# Top settings, by stage of the flow

# synthesis
# The partitions are boxes here. Up to the ECO they are timed by their budget views, so that
# synthesis, placement and repair hold every port budget of the partition; the final reports
# time them by the views of the routed partition, as sign-off does.
RESET_PORT = rst_n
# The units keep their modules, so that the floorplan can hold each to its strip
SYNTH_KEEP_MODULES = xport_demux link_assembler
BLACKBOXES = dpoa_stream
PARTITION_RESULTS = build/dpoa_stream
BUDGET_PARTITION = build/dpoa_stream
PARTITION  = $(PARTITION_RESULTS)/views/dpoa_stream
BUDGET_VIEW = $(BUDGET_PARTITION)/budget/dpoa_stream_budget
MACRO_LEFS = $(PARTITION).lef
MACRO_LIBS = $(BUDGET_VIEW)_slow.lib $(SRAM_LIB)
MACRO_FAST_LIBS = $(BUDGET_VIEW)_fast.lib $(SRAM_LIB)
REPORT_MACRO_LIBS = $(PARTITION)_slow.lib $(SRAM_LIB)
REPORT_MACRO_FAST_LIBS = $(PARTITION)_fast.lib $(SRAM_LIB)
MACRO_GDS  = $(PARTITION_RESULTS)/6_final.gds

# floorplan
# Eight partitions in one column with 10 um channels, the demux in a west strip and the link
# assemblers in an east strip.
PARTITION_CHANNEL = 10
WEST_STRIP        = 12
EAST_STRIP        = 14
CORE_MARGIN       = 2.16
MACRO_HALO        = 1.0
PIN_LAYERS        = M4 M6
ROUTER_PIN_SPAN   = 40
PHY_PIN_SPAN      = 40
# Each pin where release 1.3 placed it, within the spans above
PIN_PLAN          = flow/dpoa_top/pins.txt
TAP_DISTANCE      = 25
# Each unit of the top and the strip that holds it
UNIT_STRIPS       = u_demux west u_link0 east-south u_link1 east-north
# Free lane along each long side of a unit's region, for cells of nets that leave the unit (um)
UNIT_LANE         = 1.5
# Register stages held at their places, within STAGE_REACH along the column (um), revision G of
# the plan: the demux's R4 copies at the channel between their pair, each R3 copy in a box that
# abuts the box of the inner pair's R4 on the side away from R2, and the assemblers' pair
# registers at the middle of the out_ pins of the partition of their pair that is nearer to the
# slot multiplexer. Each is named with its unit, its place (see the floorplan stage) and the name
# prefix of its cells. A box that abuts another comes after it.
STAGE_REACH       = 8
# The R4 copies are held within 3.5 um, so that the mean centre of their data registers stays
# within the plan's 4 um of the channel middle. In boxes of 8 um the placer drew it 5.1 to 5.5 um
# towards R3, as it had done in release 1.9.1 (5.1 to 5.4 um).
STAGE_REACHES     = demux_r4_01 3.5 demux_r4_23 3.5 demux_r4_45 3.5 demux_r4_67 3.5
STAGE_REGIONS     = demux_r4_01 u_demux ch0 u_demux.g_pair[0]. \
                    demux_r4_23 u_demux ch2 u_demux.g_pair[1]. \
                    demux_r4_45 u_demux ch4 u_demux.g_pair[2]. \
                    demux_r4_67 u_demux ch6 u_demux.g_pair[3]. \
                    demux_r3_south u_demux south:demux_r4_23 u_demux.g_half[0]. \
                    demux_r3_north u_demux north:demux_r4_45 u_demux.g_half[1]. \
                    link0_pair01 u_link0 out:u_stream1 u_link0.g_pair[0]. \
                    link0_pair23 u_link0 out:u_stream2 u_link0.g_pair[1]. \
                    link1_pair45 u_link1 out:u_stream5 u_link1.g_pair[0]. \
                    link1_pair67 u_link1 out:u_stream6 u_link1.g_pair[1].

# scan
# Chains 0 to 31 pass through the partitions, and the top's own flops make chains 32 to 35.
# Both stages of the reset synchronizer stay out of the chains, so that no chain ends on its
# first stage.
SCAN_CHAINS      = 4
SCAN_FIRST_CHAIN = 32
SCAN_EXCLUDE     = u_demux.u_reset_sync.*

# spare cells
# A full cluster at the demux's R1 and R2 and two in each link assembler's half, at the 30% and
# 70% points of the span over which release 1.3 spread its logic, near its PHY port. A small one
# at each other held register stage: the demux's R3 and R4 copies and the assemblers' pair
# registers of the outer pairs. A place is given as fractions of the strip's width and height,
# where a height chN is the middle of the channel above u_streamN and box:NAME the middle of held
# stage NAME's box, so that a cluster moves with its stage, and each cluster ends with the name
# prefixes of the registers that it serves.
SPARE_CLUSTERS  = demux_r2 u_demux 0.5,ch3 full u_demux.r1_,u_demux.r2_ \
                  demux_r3_south u_demux 0.5,box:demux_r3_south small u_demux.g_half[0]. \
                  demux_r3_north u_demux 0.5,box:demux_r3_north small u_demux.g_half[1]. \
                  demux_r4_01 u_demux 0.5,ch0 small u_demux.g_pair[0]. \
                  demux_r4_23 u_demux 0.5,ch2 small u_demux.g_pair[1]. \
                  demux_r4_45 u_demux 0.5,ch4 small u_demux.g_pair[2]. \
                  demux_r4_67 u_demux 0.5,ch6 small u_demux.g_pair[3]. \
                  link0_south u_link0 0.5,0.5 full u_link0. \
                  link0_north u_link0 0.5,0.65 full u_link0. \
                  link0_pair01 u_link0 0.5,box:link0_pair01 small u_link0.g_pair[0]. \
                  link1_south u_link1 0.5,0.35 full u_link1. \
                  link1_north u_link1 0.5,0.5 full u_link1. \
                  link1_pair67 u_link1 0.5,box:link1_pair67 small u_link1.g_pair[1].
SPARE_SET_full  = INVx1 8 BUFx2 1 NAND2x1 4 NOR2x1 4 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1 \
                  AOI22x1 1 OAI22x1 2 XOR2x1 1 XNOR2x1 1 SDFHx1 4 tie 2
SPARE_SET_small = INVx1 2 NAND2x1 1 NOR2x1 1 AOI22x1 1 SDFHx1 1 tie 1
SPARE_VT        = L
SPARE_TIE       = TIELOx1_ASAP7_75t_R
SPARE_ROW_WIDTH = 5.4

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY     = 0.60

# clock tree
CTS_MAX_SKEW = 20
# The root drives the trunk along the west strip, 280 um each way. Left to its own pick, the tree
# builder once took a BUFx8 there and fed the partitions' pins a level deeper and 60 ps later.
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
# The tree is estimated on M5, and its trunk is routed on M5 to M7 to match. Its cells stay where
# the tree builder put them while the stages repair. Without both, two trials of release 1.9.1
# that moved boxes by 1.62 um reached global route with their registers 269 and 372 ps apart.
CLOCK_ROUTING_LAYERS = M5-M7
TREE_CELLS_HELD      = 1
CLOCK_ROUTE_REPORT   = 1

# timing repair (ps)
SETUP_MARGIN = 10
HOLD_MARGIN  = 8
# Ahead of extraction only ends under the margin are padded, since padding beyond it at each stage
# added up to some 35 ps more than hold needs on the router inputs
HOLD_EXTRA_PADDING = 0
# Inputs whose hold is repaired on extracted wires alone, since the estimates before that pad
# them past need
HOLD_EXTRACTED_INPUTS = rtr_*
# The scan enable's tree gets a slew repair on extracted wires
SCAN_ENABLE_REPAIR = 1

# routing
# Layer and share pairs by which global routing cuts its capacity
ROUTING_ADJUSTMENTS =
# Detailed routing starts only if setup misses by no more than this on global routes (ps)
ROUTE_SETUP_LIMIT   = 16

# GDS
# The register files inside the partitions have no layout in the kit and stay black boxes
GDS_BLACK_BOXES = fakeregfile_128x64


# own checks
# Scan, four-state and flat timing read the partition's netlists, and the IR check its sign-off run
STREAM_RESULTS   = $(PARTITION_RESULTS)
IR_STREAM_RUN    = build/signoff_full_dpoa_stream
IR_STREAM_CONFIG = signoff/dpoa_stream.toml
