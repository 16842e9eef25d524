# Both levels to GDS, with each level's hand-off views: make
# One stage of one level: make stream-floorplan, make top-global_route, and so on

LEVEL = $(MAKE) --no-print-directory -f flow/flow.mk

all: stream-views top-views

# stages: synth floorplan pdn scan_swap global_place scan_stitch place cts global_route route fill
# eco final gds views, the placed partition's abstract, and the checks: check-floorplan check-vt
# check-fails equiv
stream-%:
	$(LEVEL) DESIGN=dpoa_stream $*

# The top is laid out around the views of the routed partition
top-%: stream-views
	$(LEVEL) DESIGN=dpoa_top $*

# sign-off of constraints and taps on each placed level, at both grades
early: early-dpoa_stream early-dpoa_top early-dpoa_stream_fast early-dpoa_top_fast

early-dpoa_stream early-dpoa_stream_fast: stream-place
early-dpoa_top early-dpoa_top_fast: top-place

early-%:
	signoff run signoff/$*.toml --early build/$(patsubst %_fast,%,$*)/3_3_place.def --out build/signoff_early_$*

# sign-off's function checks at each level: the bench, its coverage and its mutants
signoff-function: stream-synth
	signoff run signoff/dpoa_stream.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function_dpoa_stream
	signoff run signoff/dpoa_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function_dpoa_top

# unit benches of the demux and the link assembler
unit:
	tests/run_unit.sh

# own checks that need no routed top: scan flush on the placed netlists, four-state reset
ci-checks: stream-place top-place
	$(LEVEL) DESIGN=dpoa_stream CHECK_STAGE=3_3_place check-scan check-xstate
	$(LEVEL) DESIGN=dpoa_top CHECK_STAGE=3_3_place check-scan check-xstate

# landing checks: the partition through its views, the top placed on them, the flow's own checks,
# the equivalence of the placed partition, early sign-off of both levels, the benches
ci: stream-place top-place stream-check-floorplan top-check-floorplan \
    stream-check-vt top-check-vt stream-check-fails top-check-fails stream-equiv ci-checks early unit check-latency \
    signoff-function

# Both levels rebuilt to GDS, each signed off whole at the nominal and the fast grade, then the
# own checks on the final layouts and each check on its bad input.
# A miss listed in signoff/pending leaves a run OPEN, which does not stop make.
SIGNOFF_CORES ?= 8

signoff: all
	signoff run signoff/dpoa_stream.toml -j $(SIGNOFF_CORES) --out build/signoff_full_dpoa_stream
	signoff run signoff/dpoa_stream_fast.toml -j $(SIGNOFF_CORES) --out build/signoff_full_dpoa_stream_fast
	signoff run signoff/dpoa_top.toml -j $(SIGNOFF_CORES) --out build/signoff_full_dpoa_top
	signoff run signoff/dpoa_top_fast.toml -j $(SIGNOFF_CORES) --out build/signoff_full_dpoa_top_fast
	$(MAKE) checks
	$(MAKE) checks-fail

.PHONY: all early ci ci-checks unit signoff signoff-function

# ---------------------------------------------------------------------------------------------
# Own checks beyond sign-off, at both levels, on the netlists and layouts that are built:
# make checks, and make checks-fail to see each fail on its bad input. The floorplan, scan and spare
# cell check reads the final layouts here, where the target check judges utilization. Flat timing,
# the timing model, IR drop and the register files' hold run at both grades, each on its own
# sign-off runs.
FAST_IR = IR_NAME=ir_fast IR_TOP_RUN=build/signoff_full_dpoa_top_fast IR_TOP_CONFIG=signoff/dpoa_top_fast.toml \
    IR_TOP_LIMITS=signoff/dpoa_top_fast.limits.toml IR_STREAM_RUN=build/signoff_full_dpoa_stream_fast \
    IR_STREAM_CONFIG=signoff/dpoa_stream_fast.toml

checks:
	@status=0; \
	$(LEVEL) -k DESIGN=dpoa_stream check-scan check-xstate check-targets check-views || status=1; \
	$(LEVEL) DESIGN=dpoa_stream check-floorplan CHECK_DEF=build/dpoa_stream/6_final.def UTILIZATION_BAND= || status=1; \
	$(LEVEL) DESIGN=dpoa_stream sram-hold || status=1; \
	$(LEVEL) DESIGN=dpoa_stream sram-hold SRAM_HOLD_RUN=build/signoff_full_dpoa_stream_fast || status=1; \
	$(LEVEL) DESIGN=dpoa_stream check-budgets || status=1; \
	$(LEVEL) DESIGN=dpoa_stream equiv-final || status=1; \
	$(LEVEL) DESIGN=dpoa_top check-floorplan CHECK_DEF=build/dpoa_top/6_final.def UTILIZATION_BAND= || status=1; \
	$(LEVEL) -k DESIGN=dpoa_top check-scan check-xstate check-targets check-views check-flat check-model check-ir || status=1; \
	$(LEVEL) -k DESIGN=dpoa_top check-flat check-model FLAT_GRADE=fast || status=1; \
	$(LEVEL) DESIGN=dpoa_top check-ir $(FAST_IR) || status=1; \
	$(MAKE) --no-print-directory check-latency || status=1; \
	$(MAKE) --no-print-directory check-gating || status=1; \
	$(MAKE) --no-print-directory check-min-period || status=1; \
	exit $$status

checks-fail:
	$(LEVEL) DESIGN=dpoa_stream check-fails
	$(LEVEL) DESIGN=dpoa_top check-fails
	$(LEVEL) DESIGN=dpoa_stream check-scan-fails check-xstate-fails check-targets-fails check-views-fails equiv-final-fails \
	    check-budgets-fails
	$(LEVEL) DESIGN=dpoa_top check-targets-fails check-views-fails check-flat-fails check-model-fails check-ir-fails
	$(MAKE) --no-print-directory check-latency-fails
	$(MAKE) --no-print-directory check-gating-fails
	$(MAKE) --no-print-directory check-min-period-fails

# Each hand-off timing model's minimum_period on clk against the period of every grade that the
# integration notes hand it off for. The bad inputs are copies of a model with the figure at 760 ps
# and with the arc taken out.
MIN_PERIOD_CHECK = python3 scripts/check_min_period.py doc/integration.rst \
    nominal=constraints/dpoa_top.func.sdc nominal=constraints/dpoa_stream.func.sdc \
    fast=constraints/dpoa_top_fast.func.sdc fast=constraints/dpoa_stream_fast.func.sdc \
    -- dpoa_stream=build/dpoa_stream/views dpoa_top=build/dpoa_top/views
MIN_PERIOD_FAILS = build/checks/min_period

check-min-period:
	$(MIN_PERIOD_CHECK)

check-min-period-fails:
	mkdir -p $(MIN_PERIOD_FAILS)
	sed -f tests/cases/model_min_period_760.sed build/dpoa_top/views/dpoa_top_fast.lib > $(MIN_PERIOD_FAILS)/dpoa_top_fast.lib
	! cmp -s build/dpoa_top/views/dpoa_top_fast.lib $(MIN_PERIOD_FAILS)/dpoa_top_fast.lib
	! $(MIN_PERIOD_CHECK) -- dpoa_top_fast.lib=$(MIN_PERIOD_FAILS)/dpoa_top_fast.lib > $(MIN_PERIOD_FAILS)/raised.log
	grep -E "^FAIL: dpoa_top_fast.lib: minimum_period 760.00 ps on clk exceeds the fast grade's period of 750 ps" \
	    $(MIN_PERIOD_FAILS)/raised.log
	[ $$(grep -c '^FAIL' $(MIN_PERIOD_FAILS)/raised.log) -eq 1 ]
	sed -f tests/cases/model_min_period_missing.sed build/dpoa_stream/views/dpoa_stream_slow.lib \
	    > $(MIN_PERIOD_FAILS)/dpoa_stream_slow.lib
	! $(MIN_PERIOD_CHECK) -- dpoa_stream_slow.lib=$(MIN_PERIOD_FAILS)/dpoa_stream_slow.lib > $(MIN_PERIOD_FAILS)/missing.log
	grep -E '^FAIL: dpoa_stream_slow.lib: clock pin clk has no minimum_period' $(MIN_PERIOD_FAILS)/missing.log
	[ $$(grep -c '^FAIL' $(MIN_PERIOD_FAILS)/missing.log) -eq 1 ]
	@echo "the minimum period check fails on a model above the fast grade's period and on one without the arc"

.PHONY: check-min-period check-min-period-fails

# pictures of both levels for the documents, drawn from the built layouts
pictures:
	$(LEVEL) DESIGN=dpoa_stream picture picture-congestion
	$(LEVEL) DESIGN=dpoa_top picture picture-congestion

# flat timing of the placed levels, with parasitics estimated from placement and ideal clocks
flat-placed:
	$(LEVEL) DESIGN=dpoa_top check-flat-placed

.PHONY: checks checks-fail pictures flat-placed

# fixed latencies of the integrated top, at both ends of the column
include tests/latency.mk
include tests/gating.mk
include scripts/power.mk
include scripts/clock_tree.mk
include scripts/unit_places.mk
include scripts/wire_groups.mk
include scripts/trials.mk
