# Stage rules of one level: make -f flow/flow.mk DESIGN=NAME TARGET

include tools/tools.mk
include flow/platform.mk
include flow/$(DESIGN)/config.mk

RESULTS = build/$(DESIGN)
LOGS    = $(RESULTS)/logs
REPORTS = $(RESULTS)/reports
SDC     = constraints/$(DESIGN).func.sdc

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')

MACRO_LEFS ?= $(SRAM_LEF)
MACRO_LIBS ?= $(SRAM_LIB)

# The stage scripts take their settings from the environment
.EXPORT_ALL_VARIABLES:

# Each stage reads the checkpoint of the stage before it and writes its own
define stage
$(RESULTS)/$(1).odb: $(2) $(3) flow/checks.tcl flow/load.tcl constraints/$(DESIGN).func.sdc | $(LOGS) $(REPORTS)
	$(PNR_RUN) $(3) > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
	$(LOG_CHECK) $(LOGS)/$(1).log
endef

$(LOGS) $(REPORTS):
	mkdir -p $@

# synthesis
$(RESULTS)/1_synth.v: $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) flow/$(DESIGN)/config.mk $(MACRO_LIBS) $(MACRO_LEFS) | $(LOGS) $(REPORTS)
	rm -rf $(RESULTS)/1_synth_stages
	STAGES=$(RESULTS)/1_synth_stages NETLIST=$@ $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	$(LOG_CHECK) $(LOGS)/1_synth.log

$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.v,flow/$(DESIGN)/floorplan.tcl))
$(eval $(call stage,2_2_pdn,$(RESULTS)/2_1_floorplan.odb,flow/$(DESIGN)/pdn.tcl))
$(eval $(call stage,2_3_scan_swap,$(RESULTS)/2_2_pdn.odb,flow/scan_swap.tcl))
$(eval $(call stage,3_1_global_place,$(RESULTS)/2_3_scan_swap.odb,flow/global_place.tcl))
$(eval $(call stage,3_2_scan_stitch,$(RESULTS)/3_1_global_place.odb,flow/scan_stitch.tcl))
$(eval $(call stage,3_3_place,$(RESULTS)/3_2_scan_stitch.odb,flow/detailed_place.tcl))

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
scan_swap: $(RESULTS)/2_3_scan_swap.odb
global_place: $(RESULTS)/3_1_global_place.odb
scan_stitch: $(RESULTS)/3_2_scan_stitch.odb
place: $(RESULTS)/3_3_place.odb

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch place

# pictures, drawn from the DEF by the open tools
$(RESULTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1

# abstract of a placed partition
# The views are written from a copy of the constraints without the port driver, which would
# otherwise be counted into every arc of the model.
$(RESULTS)/abstract.sdc: $(SDC)
	grep -v '^set_driving_cell' $< > $@

CORNER_KIT_slow    = SS
CORNER_KIT_typical = TT
CORNER_KIT_fast    = FF

$(RESULTS)/$(DESIGN)_%.lib: $(RESULTS)/3_3_place.odb $(RESULTS)/abstract.sdc flow/abstract.tcl
	CORNER=$* CORNER_LIBS="$(call corner_libs,$(CORNER_KIT_$*))" ABSTRACT_SDC=$(RESULTS)/abstract.sdc \
	    $(PNR_RUN) flow/abstract.tcl > $(LOGS)/4_abstract_$*.log 2>&1 || (tail -20 $(LOGS)/4_abstract_$*.log; exit 1)
	$(LOG_CHECK) $(LOGS)/4_abstract_$*.log

$(RESULTS)/$(DESIGN).lef: $(RESULTS)/$(DESIGN)_slow.lib

abstract: $(RESULTS)/$(DESIGN)_slow.lib $(RESULTS)/$(DESIGN)_typical.lib $(RESULTS)/$(DESIGN)_fast.lib $(RESULTS)/$(DESIGN).lef

.PHONY: abstract

# checks of the placed level against its targets
CHECK_DEF ?= $(RESULTS)/3_3_place.def
CHECK_EDIT ?=

check-floorplan: $(CHECK_DEF)
	CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl $(PNR_RUN) scripts/check_floorplan.tcl

check-vt: $(CHECK_DEF)
	$(PNR_RUN) scripts/check_vt_mix.tcl

.PHONY: check-floorplan check-vt

# Each check must fail on its bad input, with the reason that the input was made for
check-fails:
	! CHECK_EDIT=tests/cases/floorplan_unmirrored_sram.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_floorplan.log 2>&1
	grep -q 'FAIL: .* is R0, not MY' $(LOGS)/check_fails_floorplan.log
	! CHECK_EDIT=tests/cases/vt_mix_all_slvt.tcl $(PNR_RUN) scripts/check_vt_mix.tcl > $(LOGS)/check_fails_vt.log 2>&1
	grep -q 'FAIL: the SLVT share is over' $(LOGS)/check_fails_vt.log
	@echo "both checks fail on their bad inputs"

.PHONY: check-fails

# equivalence: the placed netlist in functional mode against the RTL
EQUIV_NETLIST = $(RESULTS)/3_3_place.v
EQUIV_REMOVE  = scan_out
EQUIV_HOLD    = scan_en:0

equiv: $(RESULTS)/3_3_place.odb
	$(EQUIV_RUN) > $(LOGS)/5_equiv.log 2>&1 || (tail -30 $(LOGS)/5_equiv.log; exit 1)
	tail -5 $(LOGS)/5_equiv.log

.PHONY: equiv
