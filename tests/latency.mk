# Fixed latencies of the top at both ends of the partition column, from the repository's root:
# make check-latency, and make check-latency-fails to see each bound fail on a design with one more stage

ifndef SIM_RUN
include tools/tools.mk
endif

LATENCY_OUT    = build/checks/latency
LATENCY_BENCH  = tests/latency_top_tb.sv
LATENCY_MODELS = sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
LATENCY_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dpoa_top.json"))["files"]))')

# $(call latency_sim,RTL_FILES,LOG)
latency_sim = $(call SIM_RUN,latency_top_tb,$(LATENCY_BENCH) $(1) $(LATENCY_MODELS)) > $(2) 2>&1

check-latency:
	mkdir -p $(LATENCY_OUT)
	$(call latency_sim,$(LATENCY_RTL),$(LATENCY_OUT)/rtl.log) || { grep -E '^(FIGURE|ERROR)' $(LATENCY_OUT)/rtl.log; tail -5 $(LATENCY_OUT)/rtl.log; exit 1; }
	grep -E '^FIGURE latency_' $(LATENCY_OUT)/rtl.log
	test $$(grep -cE '^FIGURE latency_' $(LATENCY_OUT)/rtl.log) -eq 10
	! grep -E '^ERROR|BENCH FAIL' $(LATENCY_OUT)/rtl.log
	grep -qx 'BENCH PASS' $(LATENCY_OUT)/rtl.log

# Each bad input adds one register stage on one path, in the file of the design list that holds it. Its own figure must exceed the bound at both
# ends, and the paths listed as unaffected must still be measured within theirs. An extra stage on
# the read path moves the answer past the cycle in which the link assembler takes it, so that
# variant leaves no word at the PHY port and its out_to_phy figure is not judged.
LATENCY_CASE_demux_stage     = $(filter %/xport_demux.sv,$(LATENCY_RTL))
LATENCY_FAILS_demux_stage    = rtr_to_in rtr_to_cfg
LATENCY_PASSES_demux_stage   = in_to_increment read_to_east out_to_phy
LATENCY_CASE_increment_stage = $(filter %/stream_dpll.sv,$(LATENCY_RTL))
LATENCY_FAILS_increment_stage  = in_to_increment
LATENCY_PASSES_increment_stage = rtr_to_in rtr_to_cfg read_to_east out_to_phy
LATENCY_CASE_read_stage      = $(filter %/stream_egress.sv,$(LATENCY_RTL))
LATENCY_FAILS_read_stage     = read_to_east
LATENCY_PASSES_read_stage    = rtr_to_in rtr_to_cfg in_to_increment
LATENCY_CASE_phy_stage       = $(filter %/link_assembler.sv,$(LATENCY_RTL))
LATENCY_FAILS_phy_stage      = out_to_phy
LATENCY_PASSES_phy_stage     = rtr_to_in rtr_to_cfg in_to_increment read_to_east

# $(call latency_case,NAME): the bench must fail on tests/cases/latency_NAME.sed
define latency_case
	mkdir -p $(LATENCY_OUT)/$(1)
	sed -f tests/cases/latency_$(1).sed $(LATENCY_CASE_$(1)) > $(LATENCY_OUT)/$(1)/$(notdir $(LATENCY_CASE_$(1)))
	! cmp -s $(LATENCY_CASE_$(1)) $(LATENCY_OUT)/$(1)/$(notdir $(LATENCY_CASE_$(1)))
	! $(call latency_sim,$(patsubst $(LATENCY_CASE_$(1)),$(LATENCY_OUT)/$(1)/$(notdir $(LATENCY_CASE_$(1))),$(LATENCY_RTL)),$(LATENCY_OUT)/$(1)/sim.log)
	grep -q 'BENCH FAIL' $(LATENCY_OUT)/$(1)/sim.log
	for path in $(LATENCY_FAILS_$(1)); do for stream in 0 7; do \
	    grep -E "^ERROR latency_$${path}_stream$${stream} [0-9]+ cycles, over the bound" $(LATENCY_OUT)/$(1)/sim.log || exit 1; done; done
	for path in $(LATENCY_PASSES_$(1)); do for stream in 0 7; do \
	    ! grep -E "^ERROR latency_$${path}_stream$${stream}\b" $(LATENCY_OUT)/$(1)/sim.log || exit 1; \
	    grep -qE "^FIGURE latency_$${path}_stream$${stream} [0-9]+$$" $(LATENCY_OUT)/$(1)/sim.log || exit 1; done; done
	@echo "$(1): only its own latency check fails"
endef

check-latency-fails:
	$(call latency_case,demux_stage)
	$(call latency_case,increment_stage)
	$(call latency_case,read_stage)
	$(call latency_case,phy_stage)

.PHONY: check-latency check-latency-fails
