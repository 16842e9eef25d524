# Top settings, by stage of the flow

# synthesis
# The partitions are boxes here, timed by the views of the placed partition
RESET_PORT = rst_n
BLACKBOXES = dpoa_stream
PARTITION  = build/dpoa_stream/dpoa_stream
MACRO_LEFS = $(PARTITION).lef
MACRO_LIBS = $(PARTITION)_slow.lib $(SRAM_LIB)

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
TAP_DISTANCE      = 25

# scan
# Chains 0 to 31 pass through the partitions, and the top's own flops make chains 32 to 35.
# Both stages of the reset synchronizer stay out of the chains, so that no chain ends on its
# first stage.
SCAN_CHAINS      = 4
SCAN_FIRST_CHAIN = 32
SCAN_EXCLUDE     = u_demux.u_reset_sync.*

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY     = 0.60
