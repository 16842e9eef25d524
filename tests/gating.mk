# Clock-gated RTL in lockstep with the RTL before the gates, at both levels, from the repository's root:
# make check-gating, and make check-gating-fails to see it fail on gates with a wrong enable

ifndef SIM_RUN
include tools/tools.mk
endif

# Release 1.5's RTL with ECO 2 applied, which revision C starts from before it adds clock gates for power
GATING_REFERENCE = ff6a9f1

GATING_OUT    = build/checks/gating
GATING_MODELS = sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv

GATING_STREAM_SEEDS  = 1 2 3 4 5 6
GATING_STREAM_CYCLES = 1000000
GATING_TOP_SEEDS     = 1 2 3 4 5 6
GATING_TOP_CYCLES    = 400000

gating_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
GATING_STREAM_RTL = $(call gating_design_files,dpoa_stream)
GATING_TOP_RTL    = $(call gating_design_files,dpoa_top)

# Reference RTL
# Every file of the reference's own design lists is read from git, and each module that they define
# gets the prefix reference_, so that both designs elaborate together. Both use the same cell models.
GATING_REFERENCE_DIR = $(GATING_OUT)/reference

gating-reference:
	@command -v git > /dev/null || { echo "FAIL: git is not installed, so the reference RTL cannot be read"; exit 1; }
	@git rev-parse --verify --quiet "$(GATING_REFERENCE)^{commit}" > /dev/null \
	    || { echo "FAIL: commit $(GATING_REFERENCE) is not in this clone (a shallow clone lacks it)"; exit 1; }
	rm -rf $(GATING_REFERENCE_DIR)
	mkdir -p $(GATING_REFERENCE_DIR)
	for design in dpoa_stream dpoa_top; do \
	    git show $(GATING_REFERENCE):designs/$$design.json > $(GATING_REFERENCE_DIR)/$$design.json || exit 1; \
	    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	        $(GATING_REFERENCE_DIR)/$$design.json > $(GATING_REFERENCE_DIR)/$$design.files || exit 1; \
	done
	for file in $$(cat $(GATING_REFERENCE_DIR)/dpoa_top.files); do \
	    git show $(GATING_REFERENCE):$$file > $(GATING_REFERENCE_DIR)/$$(basename $$file) || exit 1; \
	done
	sources=$$(sed 's|.*/|$(GATING_REFERENCE_DIR)/|' $(GATING_REFERENCE_DIR)/dpoa_top.files); \
	modules=$$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' $$sources | paste -sd '|'); \
	test -n "$$modules" || { echo "FAIL: no module found in the reference RTL"; exit 1; }; \
	sed -i -E "s/\b($$modules)\b/reference_\1/g" $$sources
	grep -q '^module reference_dpoa_stream\b' $(GATING_REFERENCE_DIR)/dpoa_stream.sv
	grep -q '^module reference_dpoa_top\b' $(GATING_REFERENCE_DIR)/dpoa_top.sv

gating_reference_files = $(addprefix $(GATING_REFERENCE_DIR)/,$(notdir $(shell cat $(GATING_REFERENCE_DIR)/$(1).files)))

# $(call gating_sim,LEVEL,RTL_FILES,SEED,CYCLES): the bench of LEVEL (stream or top)
gating_sim = $(call SIM_RUN,gating_$(1)_tb,tests/gating_$(1)_tb.sv $(2) \
    $(call gating_reference_files,$(if $(filter top,$(1)),dpoa_top,dpoa_stream)) $(GATING_MODELS),,+seed=$(3) +cycles=$(4))

# $(call gating_level,LEVEL,RTL_FILES,SEEDS,CYCLES): every seed must end in BENCH PASS with no error
define gating_level
	@status=0; \
	for seed in $(3); do \
	    log=$(GATING_OUT)/$(1)_seed$$seed.log; \
	    if $(call gating_sim,$(1),$(2),$$seed,$(4)) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	        grep '^LOCKSTEP' $$log; \
	    else \
	        echo "FAIL: $$log"; grep -E -A1 '^(ERROR|BENCH FAIL)' $$log || tail -5 $$log; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && cat $(foreach seed,$(3),$(GATING_OUT)/$(1)_seed$(seed).log) \
	    | awk '/^LOCKSTEP/ { cycles += $$4; runs++ } END { printf "$(1): %d cycles compared in %d runs\n", cycles, runs }'; \
	exit $$status
endef

check-gating: gating-reference
	$(call gating_level,stream,$(GATING_STREAM_RTL),$(GATING_STREAM_SEEDS),$(GATING_STREAM_CYCLES))
	$(call gating_level,top,$(GATING_TOP_RTL),$(GATING_TOP_SEEDS),$(GATING_TOP_CYCLES))

# Bad inputs
# The shadow table's gate without its reset term must fail at the top after a later reset, with
# known values on both sides. The first setup writes every entry, so only a table left stale by a
# later reset can differ, and the four-state check cannot see that. The store pointers' gate
# without srst, and the elastic buffer's read data gates opened a cycle late, must fail at the
# partition's outputs.
GATING_FILE_shadow_gate_unreset   = rtl/link_assembler.sv
GATING_LEVEL_shadow_gate_unreset  = top
GATING_REASON_shadow_gate_unreset = reset ([2-9]|[1-9][0-9]+) began [0-9]+ cycles before: phy[01]_(data|ctrl) differs, gated [0-9a-f]+, reference [0-9a-f]+$$
GATING_FILE_store_gate_unreset    = rtl/stream_ingress.sv
GATING_LEVEL_store_gate_unreset   = stream
GATING_REASON_store_gate_unreset  = began [0-9]+ cycles before: (alarm|out_valid|out_sec|out_ctrl|out_last|out_data) differs
GATING_FILE_read_pair_late        = rtl/stream_ebuf.sv
GATING_LEVEL_read_pair_late       = stream
GATING_REASON_read_pair_late      = began [0-9]+ cycles before: out_data differs

gating_rtl = $(if $(filter top,$(1)),$(GATING_TOP_RTL),$(GATING_STREAM_RTL))
gating_seed = $(firstword $(if $(filter top,$(1)),$(GATING_TOP_SEEDS),$(GATING_STREAM_SEEDS)))
gating_cycles = $(if $(filter top,$(1)),$(GATING_TOP_CYCLES),$(GATING_STREAM_CYCLES))

# $(call gating_case,NAME): the bench must fail on tests/cases/gating_NAME.sed, with its reason
define gating_case
	mkdir -p $(GATING_OUT)/$(1)
	sed -f tests/cases/gating_$(1).sed $(GATING_FILE_$(1)) > $(GATING_OUT)/$(1)/$(notdir $(GATING_FILE_$(1)))
	! cmp -s $(GATING_FILE_$(1)) $(GATING_OUT)/$(1)/$(notdir $(GATING_FILE_$(1)))
	! $(call gating_sim,$(GATING_LEVEL_$(1)),$(patsubst $(GATING_FILE_$(1)),$(GATING_OUT)/$(1)/$(notdir $(GATING_FILE_$(1))),$(call gating_rtl,$(GATING_LEVEL_$(1)))),$(call gating_seed,$(GATING_LEVEL_$(1))),$(call gating_cycles,$(GATING_LEVEL_$(1)))) \
	    > $(GATING_OUT)/$(1)/sim.log 2>&1
	grep -qx 'BENCH FAIL.*' $(GATING_OUT)/$(1)/sim.log
	grep -E '$(GATING_REASON_$(1))' $(GATING_OUT)/$(1)/sim.log
	@echo "$(1): the lockstep fails as it should"
endef

check-gating-fails: gating-reference
	$(call gating_case,shadow_gate_unreset)
	$(call gating_case,store_gate_unreset)
	$(call gating_case,read_pair_late)

.PHONY: gating-reference check-gating check-gating-fails
