# ECO 2 of the stream partition: the truncated packet flag, in metal alone on revision B's spares

# spare cells and the nets that each of their pins joins
ECO_MAP = flow/dpoa_stream/eco2_map.txt

# The change is wired on M2 to M4 (with vias V1 to V3 and the spares' M1 pins). V4 and above keep
# every shape of revision B.
ECO_ROUTING_LAYERS = M2-M4

# own checks
# The four-state check simulates the final netlist, in which the spare flops hold the new bits
XSTATE_NETLIST = $(RESULTS)/6_final.v

# ports whose paths the change reaches, for the slack report before and after
ECO_PATHS_PORTS = alarm
