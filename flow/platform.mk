# ASAP7 views, read in place from the installed kit

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE          = asap7sc7p5t

# Threshold flavours, in the order in which their libraries are read
VT_LIST = LVT RVT SLVT
VT_TAGS = L R SL

SC_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

corner_libs = $(foreach vt,$(VT_LIST),\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))

SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)

# The register file has one typical view, which stands in at every corner
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib

TAP_CELL = TAPCELL_ASAP7_75t_R

# Cells that neither synthesis nor layout may take. The weakest sizes and the hold buffers are left
# out as the kit's own flow does. DFFHQx4 has no scan twin, and every scan flop comes from the swap.
# Flops stay off SLVT, since those that drive the register files' pins need the slower launch for hold.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFL* DHL* DLL* DFFASRHQN* DFFHQN*_SL

# Hold buffers, which the list above bars as weak sizes, are taken back for hold repair
HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Fill for the rows, decap first, in every flavour, since a gap takes the implant of its neighbours
FILL_CELLS = $(foreach tag,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,\
  $(cell)_ASAP7_75t_$(tag)))
