# Hand-off views of each level

# Every view of the routed level goes into one folder: the GDS and netlist of the final stage, its
# SPEF, LEF, one Liberty model a corner, and the constraints of each mode as the timer resolved them
VIEWS        = $(RESULTS)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func fast_func shift
VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
               $(addprefix $(VIEWS)/$(DESIGN).,lef gds v spef) $(VIEW_SDCS)

# timer on the final netlist, for the constraints and their checks
VIEW_STA = openroad -threads $(THREADS) -no_init -no_splash -exit

# Kit cells and macros at one corner. A level whose flow times its blocks by stand-in views names
# their own views in REPORT_MACRO_LIBS. Each block is named by its slow model, and the other
# corners' models lie beside it.
VIEW_MACRO_LIBS = $(or $(REPORT_MACRO_LIBS),$(MACRO_LIBS))
view_macro_libs = $(subst _slow.lib,_$(1).lib,$(VIEW_MACRO_LIBS))
view_libs = $(call corner_libs,$(CORNER_KIT_$(1))) $(call view_macro_libs,$(1))

view_session = VIEWS_CORNER=$(1) VIEWS_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" VIEWS_LIBS="$(call view_libs,$(1))"

# Parasitics of the views
# The router's own extraction differs from sign-off's from the same rules and via resistances. It
# reads 7% (top) to 11% (partition) more capacitance in all, but 10% to 15% less on long M7 wires
# with neighbours beside them, such as the top's clock trunk. The views therefore take sign-off's
# extraction, made by OpenROAD from the final DEF, and so do flat timing and the level above. The
# kit has one set of RC rules, and one file serves every corner. The flow's own stages and the
# layout models keep the router's extraction, 6_final.spef.
$(VIEWS)/$(DESIGN).spef: $(RESULTS)/6_final.def flow/extract.tcl $(MACRO_LEFS)
	mkdir -p $(VIEWS)
	EXTRACT_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    $(VIEW_STA) flow/extract.tcl > $(LOGS)/6_views_spef.log 2>&1 || (tail -20 $(LOGS)/6_views_spef.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(LOGS)/6_views_spef.log

# Liberty and LEF, each corner in a session with that corner alone, on the views' parasitics. A
# level with blocks times them by their own models at the same corner, as sign-off does.
$(VIEWS)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).spef $(RESULTS)/abstract.sdc flow/abstract.tcl
	mkdir -p $(VIEWS)
	CORNER=$* CORNER_LIBS="$(call corner_libs,$(CORNER_KIT_$*))" MACRO_LIBS="$(call view_macro_libs,$*)" \
	    ABSTRACT_SDC=$(RESULTS)/abstract.sdc ABSTRACT_DB=$(RESULTS)/6_final.odb ABSTRACT_SPEF=$(VIEWS)/$(DESIGN).spef \
	    ABSTRACT_OUT=$(VIEWS) ABSTRACT_LEF=$(if $(filter slow,$*),$(VIEWS)/$(DESIGN).lef) \
	    $(PNR_RUN) flow/abstract.tcl > $(LOGS)/6_views_$*.log 2>&1 || (tail -20 $(LOGS)/6_views_$*.log; exit 1)
	$(LOG_CHECK) $(LOGS)/6_views_$*.log
	grep '^minimum period' $(LOGS)/6_views_$*.log

$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS)/$(DESIGN)_$(corner).lib: $(call view_macro_libs,$(corner))))

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib

# Models of a block on the router's own extraction, from which the level above makes the budget
# views that it is laid out and repaired against. They are not handed off. They stay apart from the
# hand-off models because the level above is sensitive to the smallest change in them: budget views
# made from the hand-off models, which differ by at most 0.6 ps on an arc and 0.007 fF on a pin, put
# the top's global route 38 ps short.
LAYOUT_MODELS = $(RESULTS)/layout_models
LAYOUT_MODEL_FILES = $(foreach corner,$(LAYOUT_MODEL_CORNERS),$(LAYOUT_MODELS)/$(DESIGN)_$(corner).lib)

$(LAYOUT_MODELS)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/abstract.sdc flow/abstract.tcl
	mkdir -p $(LAYOUT_MODELS)
	CORNER=$* CORNER_LIBS="$(call corner_libs,$(CORNER_KIT_$*))" MACRO_LIBS="$(call view_macro_libs,$*)" \
	    ABSTRACT_SDC=$(RESULTS)/abstract.sdc ABSTRACT_DB=$(RESULTS)/6_final.odb ABSTRACT_SPEF=$(RESULTS)/6_final.spef \
	    ABSTRACT_OUT=$(LAYOUT_MODELS) ABSTRACT_LEF= \
	    $(PNR_RUN) flow/abstract.tcl > $(LOGS)/6_layout_model_$*.log 2>&1 || (tail -20 $(LOGS)/6_layout_model_$*.log; exit 1)
	$(LOG_CHECK) $(LOGS)/6_layout_model_$*.log

# layout and netlist of the final stage
$(addprefix $(VIEWS)/$(DESIGN).,gds v): $(VIEWS)/$(DESIGN).%: $(RESULTS)/6_final.%
	mkdir -p $(VIEWS)
	cp $< $@

# constraints of each mode at each corner
# The port budgets count from the register nearest the mean clock arrival, which is another one at
# each corner, so each corner gets its own file. The three corners of a mode run side by side.
VIEW_SDC_INPUTS = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef flow/views_sdc.tcl $(MACRO_LEFS) \
    $(foreach corner,$(VIEW_CORNERS),$(call view_macro_libs,$(corner)))

view_sdc_log = $(LOGS)/6_views_$(1)_$(2)_sdc.log
write_view_sdc = ($(call view_session,$(2)) VIEWS_MODE=$(1) VIEWS_MODE_SDC=$< \
    VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_SPEF=$(VIEWS)/$(DESIGN).spef VIEWS_SDC=$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc \
    VIEWS_TIMING=$(REPORTS)/views_$(1)_$(2)_timing.tsv VIEWS_CHECK_SETUP=$(REPORTS)/views_$(1)_$(2)_check_setup.txt \
    $(VIEW_STA) flow/views_sdc.tcl > $(call view_sdc_log,$(1),$(2)) 2>&1 \
    && $(LOG_CHECK) $(call view_sdc_log,$(1),$(2)) \
    || { tail -20 $(call view_sdc_log,$(1),$(2)); rm -f $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc; exit 1; }) &

# Each mode's committed constraints; fast_func is the functional mode at the fast grade
view_mode_sdc = $(if $(filter fast_func,$(1)),$(call grade_sdc,$(DESIGN),fast),constraints/$(DESIGN).$(1).sdc)

.SECONDEXPANSION:
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_%_$(corner).sdc): $$(call view_mode_sdc,$$*) $(VIEW_SDC_INPUTS) \
        | $(LOGS) $(REPORTS)
	mkdir -p $(VIEWS)
	status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call write_view_sdc,$*,$(corner)) jobs="$$jobs $$!"; \
	) \
	for job in $$jobs; do wait $$job || status=1; done; \
	exit $$status

# Register latency on sign-off's extraction, beside the final stage's report on the router's
$(REPORTS)/6_final_latency_signoff.txt: $(RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).spef flow/latency_signoff.tcl \
        flow/reports.tcl $(CORNER_STAGE) $(REPORT_MACRO_LIBS) $(REPORT_MACRO_FAST_LIBS)
	LATENCY_SPEF=$(VIEWS)/$(DESIGN).spef LATENCY_REPORT=$@ $(PNR_RUN) flow/latency_signoff.tcl \
	    > $(LOGS)/6_latency_signoff.log 2>&1 || (tail -20 $(LOGS)/6_latency_signoff.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(LOGS)/6_latency_signoff.log

views: $(VIEW_FILES) $(LAYOUT_MODEL_FILES) $(REPORTS)/6_final_latency_signoff.txt

.PHONY: views

# ---------------------------------------------------------------------------------------------
# Checks of the views. They read the views that are there, and build none.

# Each written SDC, read back alone at its corner on the views' netlist, LEF, Liberty and SPEF.
# The check also tells whether a port path reaches a macro that has a typical view alone.
TYPICAL_ONLY_MACROS = fakeregfile_128x64

VIEW_TIMINGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(REPORTS)/views_$(mode)_$(corner)_timing.tsv $(REPORTS)/views_$(mode)_$(corner)_check_setup.txt))

view_check = $(call view_session,$(3)) VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_SPEF=$(VIEWS)/$(DESIGN).spef \
    VIEWS_CHECK_SDC=$(1) VIEWS_TIMING=$(REPORTS)/views_$(2)_$(3)_timing.tsv \
    VIEWS_CHECK_SETUP=$(REPORTS)/views_$(2)_$(3)_check_setup.txt VIEWS_TYPICAL_ONLY="$(TYPICAL_ONLY_MACROS)" \
    $(VIEW_STA) flow/views_check.tcl > $(4) 2>&1

check_view = $(call view_check,$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc,$(1),$(2),$(CHECKS)/views_$(1)_$(2).log) || status=1; \
    $(LOG_CHECK) $(CHECKS)/views_$(1)_$(2).log || status=1; \
    grep -E '^(FAIL|check_setup|typical-only|views)' $(CHECKS)/views_$(1)_$(2).log || { tail -20 $(CHECKS)/views_$(1)_$(2).log; status=1; };

check-views:
	$(call need,$(VIEW_FILES) $(VIEW_TIMINGS))
	@mkdir -p $(CHECKS); \
	status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call check_view,$(mode),$(corner)))) \
	exit $$status

# The bad inputs are the committed functional constraints, which source the helper and keep
# their budgets in a variable, and a written file without its reference pins
check-views-fails:
	$(call need,$(VIEWS)/$(DESIGN)_func_slow.sdc $(REPORTS)/views_func_slow_timing.tsv $(REPORTS)/views_func_slow_check_setup.txt)
	@mkdir -p $(CHECKS)
	@! $(call view_check,constraints/$(DESIGN).func.sdc,func,slow,$(CHECKS)/views_fails_committed.log)
	grep -E '^FAIL: .*: source is not an SDC command' $(CHECKS)/views_fails_committed.log
	grep -m1 -E '^FAIL: .*: reads a Tcl variable' $(CHECKS)/views_fails_committed.log
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEWS)/$(DESIGN)_func_slow.sdc > $(CHECKS)/views_unreferenced.sdc
	@! $(call view_check,$(CHECKS)/views_unreferenced.sdc,func,slow,$(CHECKS)/views_fails_unreferenced.log)
	grep -E '^FAIL: [0-9]+ of [0-9]+ port delays .* have no reference pin' $(CHECKS)/views_fails_unreferenced.log
	grep -E '^FAIL: (setup|hold) slack at slow' $(CHECKS)/views_fails_unreferenced.log
	@echo "the views check fails on constraints that are not resolved"

.PHONY: check-views check-views-fails

# The top timed on the partition's Liberty models, as its own flow and sign-off time it, against
# flat timing of the same layouts: the worst slack at each partition port over the eight places,
# for every check that flat timing made at the corner (setup and hold at the slow one, hold at the
# fast one), with the top's port budgets counted from flat timing's reference register. The flat
# figures come from check-flat, which must have run on the same final netlists and parasitics.
# The model's limits stand in the integration notes alone, and the check reads them there.
MODEL_FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_STREAM_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_STREAM_SPEF)
MODEL_NAME ?= $(if $(filter fast,$(FLAT_GRADE)),model750,model)
MODEL_LIMITS_DOC = doc/integration.rst

model_corner = MODEL_CORNER=$(1) MODEL_LIBS="$(call view_libs,$(1))" MODEL_DB=$(RESULTS)/6_final.odb \
    MODEL_SPEF=$(FLAT_TOP_SPEF) MODEL_SDC=$(call grade_sdc,dpoa_top,$(FLAT_GRADE)) MODEL_LIMITS_DOC=$(MODEL_LIMITS_DOC) \
    MODEL_FLAT=$(CHECKS)/$(FLAT_NAME)_ports_$(1).tsv MODEL_FLAT_REPORT=$(CHECKS)/$(FLAT_NAME)_$(1).txt \
    MODEL_TOP_SDC=$(CHECKS)/$(MODEL_NAME)_$(1)_top.sdc MODEL_PORTS=$(CHECKS)/$(MODEL_NAME)_ports_$(1).tsv \
    MODEL_TABLE=$(CHECKS)/$(MODEL_NAME)_vs_flat_$(1).tsv \
    $(PNR_RUN) scripts/check_model.tcl > $(CHECKS)/$(MODEL_NAME)_$(1).log 2>&1

check-model:
	$(if $(filter dpoa_top,$(DESIGN)),,$(error the model runs at the top: make -f flow/flow.mk DESIGN=dpoa_top check-model))
	$(call need,$(RESULTS)/6_final.odb $(MODEL_FLAT_INPUTS) $(foreach corner,slow fast,$(call view_macro_libs,$(corner))))
	$(call need,$(foreach corner,slow fast,$(CHECKS)/$(FLAT_NAME)_ports_$(corner).tsv $(CHECKS)/$(FLAT_NAME)_$(corner).txt))
	@for corner in slow fast; do \
	    for input in $(MODEL_FLAT_INPUTS); do \
	        for flat in $(FLAT_NAME)_ports_$$corner.tsv $(FLAT_NAME)_$$corner.txt; do \
	            [ $(CHECKS)/$$flat -nt $$input ] || { echo "FAIL: $$flat is older than $$input: run check-flat first"; exit 1; }; \
	        done; \
	    done; \
	done
	@status=0; \
	$(call model_corner,slow) || status=1; \
	$(call model_corner,fast) || status=1; \
	for corner in slow fast; do \
	    log=$(CHECKS)/$(MODEL_NAME)_$$corner.log; \
	    $(LOG_CHECK) $$log || status=1; \
	    if grep -q '^group' $$log; then sed -n '/^group/,$$p' $$log; else tail -20 $$log; fi; \
	    grep -q '^model' $$log || status=1; \
	done; \
	exit $$status

# The bad inputs are flat tables. In the first the partition's tunnel data misses setup by 50 ps,
# which the model passes. In the second the slot request's setup at SS lies 7 ps below the
# model's and the alarm's hold at FF 12 ps above it, and nothing else changes. The second is made
# from check-model's own port tables.
model_shift = awk -F'\t' 'BEGIN { OFS = "\t" } \
    NR == FNR { if ($$1 == "$(1)" && $$3 == "$(2)") shifted = sprintf("%.1f", $$5 + $(3)); next } \
    $$1 == "$(1)" && $$3 == "$(2)" { $$5 = shifted } { print }' \
    $(CHECKS)/$(MODEL_NAME)_ports_$(4).tsv $(CHECKS)/$(FLAT_NAME)_ports_$(4).tsv > $(CHECKS)/model_limit_ports_$(4).tsv

check-model-fails:
	$(call need,$(foreach corner,slow fast,$(CHECKS)/$(FLAT_NAME)_ports_$(corner).tsv $(CHECKS)/$(FLAT_NAME)_$(corner).txt))
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "in_data[5]" && $$3 == "setup" { $$5 = "-50.0" } { print }' \
	    $(CHECKS)/$(FLAT_NAME)_ports_slow.tsv > $(CHECKS)/model_fails_ports_slow.tsv
	cp $(CHECKS)/$(FLAT_NAME)_ports_fast.tsv $(CHECKS)/model_fails_ports_fast.tsv
	for corner in slow fast; do cp $(CHECKS)/$(FLAT_NAME)_$$corner.txt $(CHECKS)/model_fails_$$corner.txt; done
	! $(MAKE) --no-print-directory -f flow/flow.mk check-model FLAT_NAME=model_fails MODEL_NAME=model_fails_run \
	    > $(CHECKS)/model_fails.log 2>&1
	grep -E '^FAIL: .*in_data.* setup at slow: the model passes what flat timing fails' $(CHECKS)/model_fails.log
	$(call need,$(foreach corner,slow fast,$(CHECKS)/$(MODEL_NAME)_ports_$(corner).tsv))
	for corner in slow fast; do \
	    [ $(CHECKS)/$(MODEL_NAME)_ports_$$corner.tsv -nt $(CHECKS)/$(FLAT_NAME)_ports_$$corner.tsv ] \
	        || { echo "FAIL: $(MODEL_NAME)_ports_$$corner.tsv is older than flat timing: run check-model first"; exit 1; }; \
	done
	$(call model_shift,out_req,setup,-7,slow)
	$(call model_shift,alarm,hold,12,fast)
	for corner in slow fast; do \
	    ! cmp -s $(CHECKS)/$(FLAT_NAME)_ports_$$corner.tsv $(CHECKS)/model_limit_ports_$$corner.tsv || exit 1; \
	    cp $(CHECKS)/$(FLAT_NAME)_$$corner.txt $(CHECKS)/model_limit_$$corner.txt; \
	done
	! $(MAKE) --no-print-directory -f flow/flow.mk check-model FLAT_NAME=model_limit MODEL_NAME=model_limit_run \
	    > $(CHECKS)/model_limit.log 2>&1
	grep -E '^FAIL: out_req setup at slow: the model is 7.0 ps optimistic \(model [0-9.]+ ps, flat [0-9.]+ ps\)' \
	    $(CHECKS)/model_limit.log
	grep -E '^FAIL: alarm hold at fast: the model is 12.0 ps pessimistic \(model [0-9.]+ ps, flat [0-9.]+ ps\)' \
	    $(CHECKS)/model_limit.log
	[ $$(grep -c '^FAIL' $(CHECKS)/model_limit.log) -eq 2 ]
	@echo "the model check fails where the model passes a port that flat timing fails, and beyond its limits"

.PHONY: check-model check-model-fails
