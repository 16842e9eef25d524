# Tool commands of the flow. Everything that names a tool or its options stands here.

THREADS ?= 4

SYNTH  = gatesyn
PNR    = laypnr
EQUIV  = eqcheck
SIM    = poppy

# synthesis
SYNTH_SCRIPT = tools/synth.tcl

# layout: one script a stage, run to the end or to the first error
PNR_RUN = $(PNR) -threads $(THREADS) -exit -no_init
# Procs of the stage scripts that take the router's own commands
PNR_HOOKS = tools/hooks.tcl

# Hold repair ahead of extraction. By default the router also pads ends that already meet the hold
# margin, for the coupling and variation that it foresees on wires not yet extracted, and that
# padding adds up from stage to stage. With HOLD_EXTRA_PADDING = 0 only ends that miss the margin
# are padded there, and the round on extracted wires keeps its own padding.
HOLD_REPAIR_ARGS = $(if $(filter 0,$(HOLD_EXTRA_PADDING)),-hold_missed_only)

SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Every log is read for warnings that the flow treats as errors
LOG_CHECK = tools/check_log.sh

# equivalence of the last netlist with the RTL
EQUIV_RUN = tools/equiv.sh
# $(call EQUIV_REFUTED,LOG): true if the check's log shows a difference, not a failure to decide
EQUIV_REFUTED = grep -E 'Verdict: NOT-EQUIVALENT' $(1)
EQUIV_BUDGET ?= 1800

# four-state simulation: $(call SIM_RUN,BENCH,SOURCES,CELL_MODELS,PLUSARGS)
# Cell models are read as libraries, with their timing blocks off.
SIM_SEED ?= 1
SIM_RUN = $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) --top $(1) $(2) \
    $(if $(3),-nospecify $(addprefix -v ,$(3))) $(4)
