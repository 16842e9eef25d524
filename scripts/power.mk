# Power of a sign-off run by unit and class, and the load duty of the register groups on the
# bench's workload run: make power-table POWER_RUN=DIR POWER_OUT=FILE, make register-duty DESIGN=NAME DUTY_OUT=FILE

ifndef SIM_RUN
include tools/tools.mk
endif

POWER_WORK ?= build/power/$(notdir $(abspath $(POWER_RUN)))

power-table:
	@test -n "$(POWER_RUN)" -a -n "$(POWER_OUT)" || { echo "FAIL: power-table needs POWER_RUN and POWER_OUT"; exit 1; }
	@for name in report.json power/instances.tsv layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc; do \
	    test -f $(POWER_RUN)/$$name || { echo "FAIL: $(POWER_RUN)/$$name is missing"; exit 1; }; \
	done
	rm -rf $(POWER_WORK)
	rm -f $(POWER_OUT)
	mkdir -p $(POWER_WORK)
	POWER_RUN=$(abspath $(POWER_RUN)) POWER_WORK=$(abspath $(POWER_WORK)) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power_table.tcl > $(POWER_WORK)/openroad.log 2>&1 \
	    || { grep -E 'FAIL|Error' $(POWER_WORK)/openroad.log; exit 1; }
	grep -q '^POWER TABLE INPUTS' $(POWER_WORK)/openroad.log
	python3 scripts/power_table.py $(POWER_RUN) $(POWER_WORK) $(POWER_OUT) $(if $(POWER_LABEL),"$(POWER_LABEL)")

# DUTY_SOURCE is the checkout whose RTL is measured
DUTY_SOURCE   ?= .
DUTY_WORK   ?= build/power/duty_$(DESIGN)
DUTY_BENCH   = $(patsubst dpoa_%,%,$(DESIGN))_dump_tb

register-duty:
	@test "$(DESIGN)" = dpoa_stream -o "$(DESIGN)" = dpoa_top || { echo "FAIL: DESIGN must be dpoa_stream or dpoa_top"; exit 1; }
	@test -n "$(DUTY_OUT)" || { echo "FAIL: register-duty needs DUTY_OUT"; exit 1; }
	@ls tests/cases/$(patsubst dpoa_%,%,$(DESIGN))_workload.* > /dev/null 2>&1 \
	    || { echo "FAIL: the bench's workload vectors are missing from tests/cases"; exit 1; }
	rm -rf $(DUTY_WORK)
	rm -f $(DUTY_OUT)
	mkdir -p $(DUTY_WORK)
	python3 scripts/register_duty.py probes $(DESIGN) $(DUTY_SOURCE) $(DUTY_WORK)
	$(call SIM_RUN,$(DUTY_BENCH),$$(cat $(DUTY_WORK)/sources.txt),,+test=workload +dump=$(DUTY_WORK)/dump.vcd) \
	    > $(DUTY_WORK)/simulation.log 2>&1 || { tail -5 $(DUTY_WORK)/simulation.log; exit 1; }
	grep -qx 'BENCH PASS' $(DUTY_WORK)/simulation.log
	python3 scripts/register_duty.py table $(DESIGN) $(DUTY_WORK) $(DUTY_WORK)/dump.vcd $(DUTY_OUT) $(if $(DUTY_LABEL),"$(DUTY_LABEL)")

.PHONY: power-table register-duty

# Clock pin power behind each revision C gate, from the work folders of two power tables:
# make gate-savings DESIGN=NAME GATE_BEFORE=DIR GATE_AFTER=DIR GATE_DUTY=FILE GATE_OUT=FILE
gate-savings:
	@test -n "$(GATE_BEFORE)" -a -n "$(GATE_AFTER)" -a -n "$(GATE_DUTY)" -a -n "$(GATE_OUT)" \
	    || { echo "FAIL: gate-savings needs GATE_BEFORE, GATE_AFTER, GATE_DUTY and GATE_OUT"; exit 1; }
	python3 scripts/gate_savings.py $(DESIGN) $(GATE_BEFORE) $(GATE_AFTER) $(GATE_DUTY) $(GATE_OUT)

.PHONY: gate-savings
