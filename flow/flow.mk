# Stage rules of one level: make -f flow/flow.mk DESIGN=NAME TARGET

include tools/tools.mk
include flow/platform.mk
include flow/$(DESIGN)/config.mk

RESULTS = build/$(DESIGN)
LOGS    = $(RESULTS)/logs
REPORTS = $(RESULTS)/reports
# Functional constraints of a level at a grade: $(call grade_sdc,LEVEL,nominal|fast)
grade_sdc = constraints/$(1)$(if $(filter fast,$(2)),_fast).func.sdc

# The flow closes at the fast grade's functional constraints, which also close the nominal grade's
FLOW_GRADE = fast
SDC        = $(call grade_sdc,$(DESIGN),$(FLOW_GRADE))

DESIGN_FILE = designs/$(DESIGN).json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

MACRO_LEFS ?= $(SRAM_LEF)
MACRO_LIBS ?= $(SRAM_LIB)
MACRO_FAST_LIBS ?= $(MACRO_LIBS)

# 1 repairs the scan enable's tree on extracted wires, with the enable free
SCAN_ENABLE_REPAIR ?= 0
# Clock settings that a level may set: layers for the tree's trunk at global route, 1 to hold the
# tree's cells in place while the stages repair, and 1 for the clock network's tables at the clock
# tree and global route stages
CLOCK_ROUTING_LAYERS ?=
TREE_CELLS_HELD ?= 0
CLOCK_ROUTE_REPORT ?= 0

# The stage scripts take their settings from the environment
.EXPORT_ALL_VARIABLES:

# Each stage reads the checkpoint of the stage before it and writes its own
define stage
$(RESULTS)/$(1).odb: $(2) $(3) $(4) flow/$(DESIGN)/config.mk $(PNR_HOOKS) flow/checks.tcl flow/load.tcl flow/regions.tcl $(SDC) | $(LOGS) $(REPORTS)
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

$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.v,flow/$(DESIGN)/floorplan.tcl,$(PIN_PLAN)))
$(eval $(call stage,2_2_pdn,$(RESULTS)/2_1_floorplan.odb,flow/$(DESIGN)/pdn.tcl))
$(eval $(call stage,2_3_scan_swap,$(RESULTS)/2_2_pdn.odb,flow/scan_swap.tcl))
$(eval $(call stage,2_4_spares,$(RESULTS)/2_3_scan_swap.odb,flow/spares.tcl,flow/$(DESIGN)/spare_regions.tcl flow/spare_cells.tcl))
$(eval $(call stage,3_1_global_place,$(RESULTS)/2_4_spares.odb,flow/global_place.tcl,flow/$(DESIGN)/spare_regions.tcl flow/spare_cells.tcl))
$(eval $(call stage,3_2_scan_stitch,$(RESULTS)/3_1_global_place.odb,flow/scan_stitch.tcl))
$(eval $(call stage,3_3_place,$(RESULTS)/3_2_scan_stitch.odb,flow/detailed_place.tcl))

# From the clock tree on, both corners are loaded
CORNER_STAGE = flow/load_corners.tcl flow/reports.tcl flow/clock_routes.tcl $(MACRO_FAST_LIBS)

$(eval $(call stage,4_1_cts,$(RESULTS)/3_3_place.odb,flow/$(DESIGN)/cts.tcl,$(CORNER_STAGE)))
$(eval $(call stage,5_1_global_route,$(RESULTS)/4_1_cts.odb,flow/global_route.tcl,$(CORNER_STAGE)))
$(eval $(call stage,5_2_route,$(RESULTS)/5_1_global_route.odb,flow/detailed_route.tcl,$(CORNER_STAGE)))
$(eval $(call stage,5_3_fill,$(RESULTS)/5_2_route.odb,flow/fill.tcl,$(CORNER_STAGE)))
$(eval $(call stage,6_1_eco,$(RESULTS)/5_3_fill.odb,flow/eco.tcl,$(CORNER_STAGE)))
$(eval $(call stage,6_final,$(RESULTS)/6_1_eco.odb,flow/final.tcl,$(CORNER_STAGE)))

# The final stage writes the DEF, netlist, parasitics and constraints beside its database
$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
scan_swap: $(RESULTS)/2_3_scan_swap.odb
spares: $(RESULTS)/2_4_spares.odb
global_place: $(RESULTS)/3_1_global_place.odb
scan_stitch: $(RESULTS)/3_2_scan_stitch.odb
place: $(RESULTS)/3_3_place.odb
cts: $(RESULTS)/4_1_cts.odb
global_route: $(RESULTS)/5_1_global_route.odb
route: $(RESULTS)/5_2_route.odb
fill: $(RESULTS)/5_3_fill.odb
eco: $(RESULTS)/6_1_eco.odb
final: $(RESULTS)/6_final.odb

.PHONY: synth floorplan pdn scan_swap spares global_place scan_stitch place cts global_route route fill eco final

include flow/pictures.mk

# GDS, merged in KLayout from the final DEF and the layouts of the cells and blocks. Cells named
# by GDS_BLACK_BOXES have no layout and stay empty. KLayout reads a relative LEF path from the
# DEF's folder, so every path is made absolute.
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# $(call gds_merge,BLOCK_GDS,OUT,LOG)
gds_merge = klayout -zz -rd def_file=$(RESULTS)/6_final.def -rd top=$(DESIGN) \
    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))" \
    -rd gds="$(abspath $(CELL_GDS) $(1))" -rd empty='$(GDS_BLACK_BOXES)' -rd out=$(2) -r flow/gds_merge.py \
    > $(3) 2>&1 || (tail -20 $(3); rm -f $(2); exit 1)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds_merge.py $(MACRO_GDS)
	$(call gds_merge,$(MACRO_GDS),$@,$(LOGS)/6_gds.log)

gds: $(RESULTS)/6_final.gds

.PHONY: gds


include flow/views.mk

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
	    ABSTRACT_DB=$(RESULTS)/3_3_place.odb ABSTRACT_SPEF= ABSTRACT_OUT=$(RESULTS) \
	    ABSTRACT_LEF=$(if $(filter slow,$*),$(RESULTS)/$(DESIGN).lef) \
	    $(PNR_RUN) flow/abstract.tcl > $(LOGS)/4_abstract_$*.log 2>&1 || (tail -20 $(LOGS)/4_abstract_$*.log; exit 1)
	$(LOG_CHECK) $(LOGS)/4_abstract_$*.log

$(RESULTS)/$(DESIGN).lef: $(RESULTS)/$(DESIGN)_slow.lib

abstract: $(RESULTS)/$(DESIGN)_slow.lib $(RESULTS)/$(DESIGN)_typical.lib $(RESULTS)/$(DESIGN)_fast.lib $(RESULTS)/$(DESIGN).lef

.PHONY: abstract

# Budget views of the routed partition, by which the top's flow times it up to its ECO, so that the
# top's repair holds every port budget of the partition. Each is the partition's own view with
# every port arc set from the budgets in its functional constraints at the flow's grade, counted
# from the mean clock arrival at its registers.
BUDGET_PARTITION ?= build/dpoa_stream
BUDGET_DIR = $(BUDGET_PARTITION)/budget

# the partition's budgets at each grade: budgets_nominal.tsv and budgets_fast.tsv
$(BUDGET_DIR)/budgets_nominal.tsv: $(call grade_sdc,dpoa_stream,nominal) scripts/sdc_budgets.tcl
$(BUDGET_DIR)/budgets_fast.tsv: $(call grade_sdc,dpoa_stream,fast) scripts/sdc_budgets.tcl
$(BUDGET_DIR)/budgets_nominal.tsv $(BUDGET_DIR)/budgets_fast.tsv:
	mkdir -p $(BUDGET_DIR)
	tclsh scripts/sdc_budgets.tcl $< $@

FLOW_BUDGETS = $(BUDGET_DIR)/budgets_$(FLOW_GRADE).tsv

$(BUDGET_DIR)/dpoa_stream_budget_slow.lib: $(BUDGET_PARTITION)/layout_models/dpoa_stream_slow.lib $(FLOW_BUDGETS) \
        $(BUDGET_PARTITION)/reports/6_final_latency.txt scripts/budget_view.py
	python3 scripts/budget_view.py $< $(FLOW_BUDGETS) $(BUDGET_PARTITION)/reports/6_final_latency.txt setup $@

$(BUDGET_DIR)/dpoa_stream_budget_fast.lib: $(BUDGET_PARTITION)/layout_models/dpoa_stream_fast.lib $(FLOW_BUDGETS) \
        $(BUDGET_PARTITION)/reports/6_final_latency.txt scripts/budget_view.py
	python3 scripts/budget_view.py $< $(FLOW_BUDGETS) $(BUDGET_PARTITION)/reports/6_final_latency.txt hold $@

# The fast grade's partition budgets against the nominal ones: each latest delay within 50 ps
# below the nominal one, and each earliest delay the same. The bad input gives the slot request a
# fast latest delay 60 ps below its nominal one.
check-budgets: $(BUDGET_DIR)/budgets_nominal.tsv $(BUDGET_DIR)/budgets_fast.tsv
	mkdir -p $(CHECKS)
	python3 scripts/budget_window.py $^ > $(CHECKS)/budget_window.log 2>&1 || { cat $(CHECKS)/budget_window.log; exit 1; }
	tail -1 $(CHECKS)/budget_window.log

check-budgets-fails: $(BUDGET_DIR)/budgets_nominal.tsv
	mkdir -p $(CHECKS)
	sed -f tests/cases/budget_fast_out_req_wide.sed $(call grade_sdc,dpoa_stream,fast) > $(CHECKS)/budget_wide.sdc
	! cmp -s $(call grade_sdc,dpoa_stream,fast) $(CHECKS)/budget_wide.sdc
	tclsh scripts/sdc_budgets.tcl $(CHECKS)/budget_wide.sdc $(CHECKS)/budget_wide.tsv
	! python3 scripts/budget_window.py $< $(CHECKS)/budget_wide.tsv > $(CHECKS)/budget_window_fails.log 2>&1
	grep -E '^FAIL: out_req latest delay 260 ps at the fast grade lies outside 270 to 320 ps' $(CHECKS)/budget_window_fails.log
	[ $$(grep -c '^FAIL' $(CHECKS)/budget_window_fails.log) -eq 1 ]
	@echo "the budget window check fails on a fast budget 60 ps below the nominal one"

.PHONY: check-budgets check-budgets-fails

# checks of the placed level against its targets
CHECK_DEF ?= $(RESULTS)/3_3_place.def
CHECK_EDIT ?=

check-floorplan: $(CHECK_DEF)
	CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl $(PNR_RUN) scripts/check_floorplan.tcl

check-vt: $(CHECK_DEF)
	$(PNR_RUN) scripts/check_vt_mix.tcl

.PHONY: check-floorplan check-vt

# leakage at TT and SLVT share of a placed or routed level, for the Vt steps of the power record
LEAKAGE_DEF ?= $(RESULTS)/6_final.def

leakage:
	$(call need,$(LEAKAGE_DEF))
	@LEAKAGE_DEF=$(LEAKAGE_DEF) LEAKAGE_LIBS="$(call corner_libs,TT) $(SRAM_LIB) $(if $(filter dpoa_top,$(DESIGN)),$(PARTITION)_typical.lib)" \
	    $(PNR_RUN) scripts/leakage.tcl > $(RESULTS)/leakage.log 2>&1 || { tail -20 $(RESULTS)/leakage.log; exit 1; }
	@grep -E '^(FAIL|leakage)' $(RESULTS)/leakage.log

.PHONY: leakage

# Each check must fail on its bad input, with the reason that the input was made for
check-fails:
ifeq ($(DESIGN),dpoa_top)
	! CHECK_EDIT=tests/cases/floorplan_unit_in_channel.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_unit_strip.log 2>&1
	grep -q 'FAIL: 1 cells of u_link0 stand outside its strip' $(LOGS)/check_fails_unit_strip.log
	! CHECK_EDIT=tests/cases/floorplan_stage_off_channel.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_stage_place.log 2>&1
	grep -E 'FAIL: u_demux.g_pair.0..r4_data.0.* stands [0-9.]+ um along the column from its place at y [0-9.]+, the middle of the channel above u_stream0' \
	    $(LOGS)/check_fails_stage_place.log
	[ $$(grep -c '^FAIL' $(LOGS)/check_fails_stage_place.log) -eq 1 ]
	! CHECK_EDIT=tests/cases/floorplan_r3_off_place.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_r3_place.log 2>&1
	grep -E 'FAIL: u_demux.g_half.0..r3_data.0.* stands [0-9.]+ um along the column from its place at y [0-9.]+, one held box south of the middle of the channel above u_stream2' \
	    $(LOGS)/check_fails_r3_place.log
	[ $$(grep -c '^FAIL' $(LOGS)/check_fails_r3_place.log) -eq 1 ]
	! CHECK_EDIT=tests/cases/floorplan_pair_off_place.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_pair_place.log 2>&1
	grep -E "FAIL: u_link0.g_pair.1..pair_data.* stands [0-9.]+ um along the column from its place at y [0-9.]+, the middle of u_stream2's out_ pins" \
	    $(LOGS)/check_fails_pair_place.log
	[ $$(grep -c '^FAIL' $(LOGS)/check_fails_pair_place.log) -eq 1 ]
	! CHECK_EDIT=tests/cases/floorplan_r4_mean_off.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_r4_mean.log 2>&1
	grep -E 'FAIL: the data registers of u_demux.g_pair.1. have their mean centre [0-9.]+ um from the middle of the channel above u_stream2' \
	    $(LOGS)/check_fails_r4_mean.log
	[ $$(grep -c '^FAIL' $(LOGS)/check_fails_r4_mean.log) -eq 1 ]
endif
ifeq ($(DESIGN),dpoa_stream)
	! CHECK_EDIT=tests/cases/floorplan_unmirrored_sram.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_floorplan.log 2>&1
	grep -q 'FAIL: .* is R0, not MY' $(LOGS)/check_fails_floorplan.log
	! CHECK_EDIT=tests/cases/floorplan_grown_netlist.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_utilization.log 2>&1
	grep 'FAIL: utilization .* outside the planned band' $(LOGS)/check_fails_utilization.log
	! CHECK_EDIT=tests/cases/floorplan_port_register_inward.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_port_register.log 2>&1
	grep -E 'FAIL: configuration register u_regs.cfg_data_q.1.* stands [0-9.]+ um from the west edge' \
	    $(LOGS)/check_fails_port_register.log
	[ $$(grep -c '^FAIL' $(LOGS)/check_fails_port_register.log) -eq 1 ]
endif
	! CHECK_EDIT=tests/cases/vt_mix_all_slvt.tcl $(PNR_RUN) scripts/check_vt_mix.tcl > $(LOGS)/check_fails_vt.log 2>&1
	grep -q 'FAIL: the SLVT share is over' $(LOGS)/check_fails_vt.log
	@echo "the floorplan, spare cell and Vt checks fail on their bad inputs"

check-fails: check-spare-fails

# The spare cell part
check-spare-fails: $(CHECK_DEF) | $(LOGS)
	! CHECK_EDIT=tests/cases/spares_region_removed.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_spares_removed.log 2>&1
	grep -E 'FAIL: cluster $(word 1,$(SPARE_CLUSTERS)) holds 0 spare NAND2x1, planned' $(LOGS)/check_fails_spares_removed.log
	! CHECK_EDIT=tests/cases/spares_in_use.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_spares_in_use.log 2>&1
	grep -E 'FAIL: spare spare_[a-z0-9_]+_nand2x1_[0-9]+ drives net ' $(LOGS)/check_fails_spares_in_use.log
	grep -E 'FAIL: spare spare_[a-z0-9_]+_nand2x1_[0-9]+ is SLVT' $(LOGS)/check_fails_spares_in_use.log
	! CHECK_EDIT=tests/cases/spares_cluster_moved.tcl CHECK_LEVEL=scripts/floorplan_$(DESIGN).tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_fails_spares_moved.log 2>&1
	grep -E 'FAIL: spare cluster $(word 1,$(SPARE_CLUSTERS)) has 0 registers of .* within 10 um of its centre' \
	    $(LOGS)/check_fails_spares_moved.log
	[ $$(grep -c '^FAIL' $(LOGS)/check_fails_spares_moved.log) -eq 1 ]
	@echo "the spare cell check fails on its bad inputs"

.PHONY: check-fails check-spare-fails

# equivalence: the placed netlist in functional mode against the RTL
EQUIV_NETLIST = $(RESULTS)/3_3_place.v
EQUIV_REMOVE  = scan_out
EQUIV_HOLD    = scan_en:0

equiv: $(RESULTS)/3_3_place.odb
	$(EQUIV_RUN) > $(LOGS)/5_equiv.log 2>&1 || (tail -30 $(LOGS)/5_equiv.log; exit 1)
	tail -5 $(LOGS)/5_equiv.log

# The same on the final netlist, and on a copy of it in which one AND2 has become an OR2, which
# must fail
equiv-final:
	$(call need,$(RESULTS)/6_final.v)
	EQUIV_NETLIST=$(RESULTS)/6_final.v $(EQUIV_RUN) > $(LOGS)/6_equiv.log 2>&1 || (tail -30 $(LOGS)/6_equiv.log; exit 1)
	tail -1 $(LOGS)/6_equiv.log

equiv-final-fails: | $(CHECKS)
	$(call need,$(RESULTS)/6_final.v)
	sed -f tests/cases/equiv_and_to_or.sed $(RESULTS)/6_final.v > $(CHECKS)/equiv_bad.v
	! cmp -s $(RESULTS)/6_final.v $(CHECKS)/equiv_bad.v
	! EQUIV_NETLIST=$(CHECKS)/equiv_bad.v $(EQUIV_RUN) > $(CHECKS)/equiv_fails.log 2>&1
	$(call EQUIV_REFUTED,$(CHECKS)/equiv_fails.log)
	@echo "the equivalence check fails on a netlist with one gate changed"

.PHONY: equiv equiv-final equiv-final-fails

# ---------------------------------------------------------------------------------------------
# Own checks beyond sign-off: scan shift, four-state reset, flat timing and the layout targets.
# They read the netlists and layouts that are there, and build none.

CHECKS = build/checks/$(DESIGN)
STREAM_RESULTS ?= build/dpoa_stream

# stage whose netlist and layout the scan and target checks read
CHECK_STAGE ?= 6_final

need = @for file in $(1); do [ -f "$$file" ] || { echo "FAIL: $$file does not exist"; exit 1; }; done

$(CHECKS):
	mkdir -p $@

# simulation models
# The kit has Verilog models of its RVT cells only, and the other flavours have the same logic, so
# each netlist is simulated from a copy that names the RVT cells.
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SIM_MODELS  = sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv

rvt_copy = sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)
scan_flops = $$(grep -cE '^ *SDFHx[0-9]_' $(1))

# scan shift through every chain
SCAN_NETLIST        ?= $(RESULTS)/$(CHECK_STAGE).v
SCAN_STREAM_NETLIST ?= $(STREAM_RESULTS)/$(CHECK_STAGE).v

ifeq ($(DESIGN),dpoa_top)
SCAN_BENCH    = scan_top_tb
SCAN_INPUTS   = $(SCAN_NETLIST) $(SCAN_STREAM_NETLIST)
SCAN_SOURCES  = $(CHECKS)/scan_netlist.v $(CHECKS)/scan_stream_netlist.v
SCAN_PLUSARGS = +top_scan_flops=$(call scan_flops,$(SCAN_NETLIST)) \
                +stream_scan_flops=$(call scan_flops,$(SCAN_STREAM_NETLIST))
else
SCAN_BENCH    = scan_stream_tb
SCAN_INPUTS   = $(SCAN_NETLIST)
SCAN_SOURCES  = $(CHECKS)/scan_netlist.v
SCAN_PLUSARGS = +scan_flops=$(call scan_flops,$(SCAN_NETLIST))
endif

check-scan: | $(CHECKS)
	$(call need,$(SCAN_INPUTS))
	$(call rvt_copy,$(SCAN_NETLIST),$(CHECKS)/scan_netlist.v)
	$(if $(filter dpoa_top,$(DESIGN)),$(call rvt_copy,$(SCAN_STREAM_NETLIST),$(CHECKS)/scan_stream_netlist.v))
	$(call SIM_RUN,$(SCAN_BENCH),tests/scan_flush.sv tests/$(SCAN_BENCH).sv $(SCAN_SOURCES) $(SIM_MODELS),$(CELL_MODELS),$(SCAN_PLUSARGS)) \
	    > $(CHECKS)/scan.log 2>&1 || (tail -40 $(CHECKS)/scan.log; exit 1)
	grep -E '^(chain|scan shift)' $(CHECKS)/scan.log
	grep -q '^scan shift: all .* chains pass' $(CHECKS)/scan.log

# The bad input cuts one chain in the middle of the partition netlist
check-scan-fails: | $(CHECKS)
	$(call need,$(SCAN_STREAM_NETLIST))
	$(call rvt_copy,$(SCAN_STREAM_NETLIST),$(CHECKS)/scan_stream_netlist.v)
	python3 tests/cases/scan_cut_chain.py $(CHECKS)/scan_stream_netlist.v $(CHECKS)/scan_cut.v
	! $(call SIM_RUN,scan_stream_tb,tests/scan_flush.sv tests/scan_stream_tb.sv $(CHECKS)/scan_cut.v $(SIM_MODELS),$(CELL_MODELS),+scan_flops=$(call scan_flops,$(SCAN_STREAM_NETLIST))) \
	    > $(CHECKS)/scan_fails.log 2>&1
	grep -E 'FAIL' $(CHECKS)/scan_fails.log
	@echo "the scan shift check fails on a cut chain"

# four-state reset on the RTL and on the netlists of the checked stage, clock gates included
XSTATE_BENCH = $(if $(filter dpoa_top,$(DESIGN)),xstate_top_tb,xstate_stream_tb)
XSTATE_NETLIST ?= $(RESULTS)/$(CHECK_STAGE).v
XSTATE_STREAM_NETLIST ?= $(STREAM_RESULTS)/$(CHECK_STAGE).v
XSTATE_NETLISTS = $(XSTATE_NETLIST) $(if $(filter dpoa_top,$(DESIGN)),$(XSTATE_STREAM_NETLIST))

check-xstate: | $(CHECKS)
	$(call need,$(XSTATE_NETLISTS))
	$(call SIM_RUN,$(XSTATE_BENCH),tests/$(XSTATE_BENCH).sv $(RTL_FILES) $(SIM_MODELS)) \
	    > $(CHECKS)/xstate_rtl.log 2>&1 || (tail -30 $(CHECKS)/xstate_rtl.log; exit 1)
	grep -q '^no unknown output' $(CHECKS)/xstate_rtl.log
	$(call rvt_copy,$(XSTATE_NETLIST),$(CHECKS)/xstate_netlist.v)
	$(if $(filter dpoa_top,$(DESIGN)),$(call rvt_copy,$(XSTATE_STREAM_NETLIST),$(CHECKS)/xstate_stream_netlist.v))
	$(call SIM_RUN,$(XSTATE_BENCH),tests/$(XSTATE_BENCH).sv $(CHECKS)/xstate_netlist.v \
	    $(if $(filter dpoa_top,$(DESIGN)),$(CHECKS)/xstate_stream_netlist.v) $(SIM_MODELS),$(CELL_MODELS)) \
	    > $(CHECKS)/xstate_netlist.log 2>&1 || (tail -30 $(CHECKS)/xstate_netlist.log; exit 1)
	grep -q '^no unknown output' $(CHECKS)/xstate_netlist.log
	@for run in rtl netlist; do sed -n -E "s/^(no unknown|[0-9]+ )/$$run: &/p" $(CHECKS)/xstate_$$run.log; done

# One bad input takes the reset off the partition's out_last register, another the reset off the
# enable of the register block's settings gate
check-xstate-fails: | $(CHECKS)
	sed -f tests/cases/xstate_out_last_unreset.sed rtl/stream_egress.sv > $(CHECKS)/stream_egress_unreset.sv
	! $(call SIM_RUN,xstate_stream_tb,tests/xstate_stream_tb.sv \
	    $(patsubst rtl/stream_egress.sv,$(CHECKS)/stream_egress_unreset.sv,$(RTL_FILES)) $(SIM_MODELS)) \
	    > $(CHECKS)/xstate_fails.log 2>&1
	grep -q 'out_last is' $(CHECKS)/xstate_fails.log
	grep -E '^ERROR' $(CHECKS)/xstate_fails.log
	sed -f tests/cases/xstate_settings_gate_unreset.sed rtl/stream_regs.sv > $(CHECKS)/stream_regs_gate_unreset.sv
	! cmp -s rtl/stream_regs.sv $(CHECKS)/stream_regs_gate_unreset.sv
	! $(call SIM_RUN,xstate_stream_tb,tests/xstate_stream_tb.sv \
	    $(patsubst rtl/stream_regs.sv,$(CHECKS)/stream_regs_gate_unreset.sv,$(RTL_FILES)) $(SIM_MODELS)) \
	    > $(CHECKS)/xstate_gate_fails.log 2>&1
	grep -E '^ERROR' $(CHECKS)/xstate_gate_fails.log
	@echo "the four-state check fails on an output register without reset and on a clock gate that reset does not open"

# outline, channel and Vt targets of the layout, each miss as a pending row
TARGETS_DEF = $(RESULTS)/$(CHECK_STAGE).def

# The bad inputs' runs write logs of their own and leave the real ones
TARGETS_NAME ?= targets

check-targets: | $(CHECKS)
	$(call need,$(TARGETS_DEF))
	@status=0; \
	CHECK_DEF=$(TARGETS_DEF) $(PNR_RUN) scripts/check_targets.tcl > $(CHECKS)/$(TARGETS_NAME).log 2>&1 || status=1; \
	grep -E '^(FAIL|utilization|outline|channel)' $(CHECKS)/$(TARGETS_NAME).log || { tail -20 $(CHECKS)/$(TARGETS_NAME).log; status=1; }; \
	CHECK_DEF=$(TARGETS_DEF) $(PNR_RUN) scripts/check_vt_mix.tcl > $(CHECKS)/$(TARGETS_NAME)_vt_mix.log 2>&1; vt=$$?; \
	share=$$(grep '^SLVT' $(CHECKS)/$(TARGETS_NAME)_vt_mix.log); \
	if [ -z "$$share" ]; then tail -20 $(CHECKS)/$(TARGETS_NAME)_vt_mix.log; status=1; \
	elif [ $$vt -ne 0 ]; then echo "FAIL: $(DESIGN)-slvt  $$share, over the specification's 35%"; status=1; \
	else echo "$$share"; fi; \
	exit $$status

# The bad inputs widen a channel of the top and turn the partition's cells to SLVT
check-targets-fails: | $(CHECKS)
	$(call need,$(TARGETS_DEF))
ifeq ($(DESIGN),dpoa_top)
	! $(MAKE) --no-print-directory -f flow/flow.mk check-targets TARGETS_NAME=targets_bad CHECK_EDIT=tests/cases/targets_wide_channel.tcl \
	    > $(CHECKS)/targets_fails.log 2>&1
	grep -E '^FAIL: dpoa_top-channels ' $(CHECKS)/targets_fails.log
else
	! $(MAKE) --no-print-directory -f flow/flow.mk check-targets TARGETS_NAME=targets_bad CHECK_EDIT=tests/cases/vt_mix_all_slvt.tcl \
	    > $(CHECKS)/targets_fails.log 2>&1
	grep -E '^FAIL: dpoa_stream-slvt ' $(CHECKS)/targets_fails.log
endif
	@echo "the target check fails on its bad input"

.PHONY: check-scan check-scan-fails check-xstate check-xstate-fails check-targets check-targets-fails

# supply points of the partition's IR check, where the top's M7 straps cross its M6 supply pins,
# for the partition's sign-off configuration
supply-points: | $(CHECKS)
	$(if $(filter dpoa_top,$(DESIGN)),,$(error the points come from the top's grid: make -f flow/flow.mk DESIGN=dpoa_top supply-points))
	$(call need,$(RESULTS)/2_2_pdn.odb)
	SUPPLY_DB=$(RESULTS)/2_2_pdn.odb SUPPLY_POINTS=$(CHECKS)/partition_supply_points.toml \
	    $(PNR_RUN) scripts/partition_supply_points.tcl > $(CHECKS)/partition_supply_points.log 2>&1 \
	    || (tail -20 $(CHECKS)/partition_supply_points.log; exit 1)
	grep -E '^(VDD|VSS|wrote)' $(CHECKS)/partition_supply_points.log

.PHONY: supply-points

# flat timing of both levels, from the top: setup at the slow corner, hold at both, at the grade
# FLAT_GRADE (nominal at 800 ps, fast at 750 ps)
FLAT_GRADE          ?= nominal
# The routed levels are read from their hand-off views: the final netlists and sign-off's extraction
FLAT_TOP_NETLIST    ?= build/dpoa_top/views/dpoa_top.v
FLAT_STREAM_NETLIST ?= $(STREAM_RESULTS)/views/dpoa_stream.v
FLAT_TOP_SPEF       ?= build/dpoa_top/views/dpoa_top.spef
FLAT_STREAM_SPEF    ?= $(STREAM_RESULTS)/views/dpoa_stream.spef
FLAT_CLOCKS         ?= propagated
FLAT_NAME           ?= $(if $(filter fast,$(FLAT_GRADE)),flat750,flat)
FLAT_BUDGETS        ?= $(BUDGET_DIR)/budgets_$(FLAT_GRADE).tsv
# setup endpoints below this slack (ps) at the slow corner, with the hold buffers on their paths
FLAT_ENDPOINT_SLACK ?= 0

flat_corner = FLAT_CORNER=$(1) FLAT_LIBS="$(call corner_libs,$(CORNER_KIT_$(1))) $(SRAM_LIB)" \
    FLAT_SDC=$(call grade_sdc,dpoa_top,$(FLAT_GRADE)) FLAT_REPORT=$(CHECKS)/$(FLAT_NAME)_$(1).txt \
    FLAT_PORTS=$(CHECKS)/$(FLAT_NAME)_ports_$(1).tsv FLAT_BUDGETS=$(FLAT_BUDGETS) \
    FLAT_ENDPOINTS=$(CHECKS)/$(FLAT_NAME)_endpoints.tsv FLAT_ENDPOINT_SLACK=$(FLAT_ENDPOINT_SLACK) \
    $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/$(FLAT_NAME)_$(1).log 2>&1

check-flat: $(FLAT_BUDGETS) | $(CHECKS)
	$(if $(filter dpoa_top,$(DESIGN)),,$(error flat timing runs from the top: make -f flow/flow.mk DESIGN=dpoa_top check-flat))
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_STREAM_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_STREAM_SPEF))
	@status=0; \
	$(call flat_corner,slow) || status=1; \
	$(call flat_corner,fast) || status=1; \
	for corner in slow fast; do \
	    log=$(CHECKS)/$(FLAT_NAME)_$$corner.log; \
	    $(LOG_CHECK) $$log || status=1; \
	    grep -E '^(FAIL|flat timing met)' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# A first try on the placed levels, with parasitics estimated from placement and ideal clocks
$(CHECKS)/%_placed.spef: build/%/3_3_place.odb scripts/estimate_spef.tcl | $(CHECKS)
	PLACED_DB=$< PLACED_SPEF=$@ $(PNR_RUN) scripts/estimate_spef.tcl > $(CHECKS)/$*_placed_spef.log 2>&1 \
	    || (tail -20 $(CHECKS)/$*_placed_spef.log; exit 1)

FLAT_PLACED = FLAT_CLOCKS=ideal FLAT_NAME=flat_placed \
    FLAT_TOP_NETLIST=build/dpoa_top/3_3_place.v FLAT_STREAM_NETLIST=build/dpoa_stream/3_3_place.v \
    FLAT_TOP_SPEF=$(CHECKS)/dpoa_top_placed.spef FLAT_STREAM_SPEF=$(CHECKS)/dpoa_stream_placed.spef

check-flat-placed: $(CHECKS)/dpoa_top_placed.spef $(CHECKS)/dpoa_stream_placed.spef
	$(MAKE) --no-print-directory -f flow/flow.mk check-flat $(FLAT_PLACED)

# The bad input makes the cells of one instance three times slower: on the placed levels its
# setup must fail, and on the final levels, with the clocks propagated, its boundary skew too. A
# second slows the cells behind the router port, so that paths of the top alone fail. A third
# lowers the slot request's latest budget below what the top gives it.
check-flat-fails: $(CHECKS)/dpoa_top_placed.spef $(CHECKS)/dpoa_stream_placed.spef $(FLAT_BUDGETS)
	! $(MAKE) --no-print-directory -f flow/flow.mk check-flat $(FLAT_PLACED) FLAT_NAME=flat_fails \
	    FLAT_EDIT=tests/cases/flat_slow_instance.tcl > $(CHECKS)/flat_fails.log 2>&1
	grep -E '^FAIL: u_stream5 setup' $(CHECKS)/flat_fails.log
	! grep -E '^FAIL: u_stream[0-46-7] setup' $(CHECKS)/flat_fails.log
	! $(MAKE) --no-print-directory -f flow/flow.mk check-flat FLAT_NAME=flat_fails_final \
	    FLAT_EDIT=tests/cases/flat_slow_instance.tcl > $(CHECKS)/flat_fails_final.log 2>&1
	grep -E '^FAIL: u_stream5 clock skew' $(CHECKS)/flat_fails_final.log
	! grep -E '^FAIL: u_stream[0-46-7] clock skew' $(CHECKS)/flat_fails_final.log
	! $(MAKE) --no-print-directory -f flow/flow.mk check-flat FLAT_NAME=flat_fails_top \
	    FLAT_EDIT=tests/cases/flat_slow_router_input.tcl > $(CHECKS)/flat_fails_top.log 2>&1
	grep -E '^FAIL: top setup -[0-9.]+ ps at slow, from rtr_data' $(CHECKS)/flat_fails_top.log
	! grep -E '^FAIL: (u_stream|.*past its|.*clock skew)' $(CHECKS)/flat_fails_top.log
	sed -f tests/cases/flat_tight_budget.sed $(FLAT_BUDGETS) > $(CHECKS)/flat_tight_budgets.tsv
	! cmp -s $(FLAT_BUDGETS) $(CHECKS)/flat_tight_budgets.tsv
	! $(MAKE) --no-print-directory -f flow/flow.mk check-flat FLAT_NAME=flat_fails_budget \
	    FLAT_BUDGETS=$(CHECKS)/flat_tight_budgets.tsv > $(CHECKS)/flat_fails_budget.log 2>&1
	grep -E '^FAIL: u_stream[0-7] out_req outside delay .* past its latest budget of 150 ps' $(CHECKS)/flat_fails_budget.log
	! grep -E '^FAIL: .*(clock skew| setup | hold |past its earliest)' $(CHECKS)/flat_fails_budget.log
	@echo "flat timing in an instance and in the top, the boundary skew and the port budgets fail on their bad inputs alone"

.PHONY: check-flat check-flat-placed check-flat-fails

# ---------------------------------------------------------------------------------------------
# Static IR drop of the top, with each partition's current drawn at the points where the top
# feeds it. Sign-off's solver puts all of a partition's current on one node, so its figure at this
# level counts a path that the layout does not have. The check reads the power of both levels'
# whole sign-off runs and the partition's feed currents from its own.

IR_DEF        ?= $(RESULTS)/6_final.def
IR_TOP_RUN    ?= build/signoff_full_dpoa_top
IR_TOP_CONFIG ?= signoff/dpoa_top.toml
IR_TOP_LIMITS ?= signoff/dpoa_top.limits.toml
IR_STREAM_RUN ?= build/signoff_full_dpoa_stream
IR_STREAM_CONFIG ?= signoff/dpoa_stream.toml
IR_NAME       ?= ir

ir_top = IR_DEF=$(IR_DEF) IR_TOP_CONFIG=$(IR_TOP_CONFIG) IR_TOP_LIMITS=$(IR_TOP_LIMITS) \
    IR_STREAM_CONFIG=$(IR_STREAM_CONFIG) IR_TOP_POWER=$(IR_TOP_RUN)/power/instances.tsv \
    IR_TOP_REPORT=$(IR_TOP_RUN)/report.json \
    IR_STREAM_REPORT=$(IR_STREAM_RUN)/report.json IR_STREAM_IR=$(IR_STREAM_RUN)/ir IR_OUT=$(CHECKS)/$(IR_NAME) \
    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/ir_top.tcl > $(CHECKS)/$(IR_NAME).log 2>&1

check-ir: | $(CHECKS)
	$(if $(filter dpoa_top,$(DESIGN)),,$(error the IR check runs at the top: make -f flow/flow.mk DESIGN=dpoa_top check-ir))
	$(call need,$(IR_DEF))
	@status=0; \
	$(ir_top) || status=1; \
	$(LOG_CHECK) $(CHECKS)/$(IR_NAME).log || status=1; \
	grep -E '^(FAIL|signoff|spec|partition)' $(CHECKS)/$(IR_NAME).log || { tail -20 $(CHECKS)/$(IR_NAME).log; status=1; }; \
	exit $$status

# The bad input feeds each rail from one bump, and the drop at the specification's power, which
# is within the share on the real bumps, must then fail, alone and summed with the partition's.
# A second types a partition power into the top's configuration, so that its sign-off would not
# take the partition at its own run's power.
check-ir-fails: | $(CHECKS)
	! $(MAKE) --no-print-directory -f flow/flow.mk check-ir IR_NAME=ir_fails CHECK_EDIT=tests/cases/ir_one_bump.tcl \
	    > $(CHECKS)/ir_fails.out 2>&1
	grep -E '^FAIL: dpoa_top-ir-spec-V(DD|SS) ' $(CHECKS)/ir_fails.out
	grep -E '^FAIL: dpoa_top-ir-sum-spec-V(DD|SS) ' $(CHECKS)/ir_fails.out
	sed -f tests/cases/ir_partition_power.sed $(IR_TOP_CONFIG) > $(CHECKS)/ir_partition_power.toml
	! cmp -s $(IR_TOP_CONFIG) $(CHECKS)/ir_partition_power.toml
	! $(MAKE) --no-print-directory -f flow/flow.mk check-ir IR_NAME=ir_fails_power \
	    IR_TOP_CONFIG=$(CHECKS)/ir_partition_power.toml > $(CHECKS)/ir_fails_power.out 2>&1
	grep -E '^FAIL: macro_mw.dpoa_stream is 13.06 mW' $(CHECKS)/ir_fails_power.out
	@echo "the IR check fails on one bump a rail, and on a partition power typed into the top's configuration"

.PHONY: check-ir check-ir-fails

# ---------------------------------------------------------------------------------------------
# Hold at the register files' input pins in each mode and corner, read from the per-endpoint
# slacks of the partition's whole sign-off run, which judges them. This only prints the figures.
SRAM_HOLD_RUN ?= build/signoff_full_dpoa_stream

sram-hold:
	@for mode in func shift; do for corner in SS FF; do \
	    file=$(SRAM_HOLD_RUN)/timing/$$mode/$$corner/sta.tsv; \
	    [ -f $$file ] || { echo "FAIL: $$file does not exist"; exit 1; }; \
	    awk -F'\t' -v mode=$$mode -v corner=$$corner \
	        '$$1 == "slack" && $$2 == "min" && $$6 ~ /u_bank[0-3][.]u_mem\// { \
	            count++; if (count == 1 || $$5 < worst) { worst = $$5; pin = $$6 } } \
	        END { if (!count) { print "FAIL: no register file pin in " FILENAME; exit 1 } \
	            printf "%-5s %s: %d register file input pins, worst hold %.1f ps at %s\n", mode, corner, count, 1e3 * worst, pin }' \
	        $$file || exit 1; \
	done; done

.PHONY: sram-hold
