# The top's routed wire by net group, each signal followed through its repeaters to the register
# stages or ports at its ends: make wire-groups [WIRE_LAYOUTS="NAME=RESULTS_FOLDER ..."]

ifndef PNR_RUN
include tools/tools.mk
endif

WIRE_LAYOUTS ?= final=build/dpoa_top
WIRE_WORK    ?= build/wire_groups
wire_names = $(foreach layout,$(WIRE_LAYOUTS),$(firstword $(subst =, ,$(layout))))

wire-groups:
	rm -rf $(WIRE_WORK)
	mkdir -p $(WIRE_WORK)
	@for layout in $(WIRE_LAYOUTS); do \
	    name=$${layout%%=*}; folder=$${layout#*=}; \
	    test -f $$folder/6_final.odb || { echo "FAIL: $$folder/6_final.odb does not exist"; exit 1; }; \
	    WIRE_DB=$$folder/6_final.odb WIRE_DUMP=$(WIRE_WORK)/$$name.tsv $(PNR_RUN) scripts/wire_dump.tcl \
	        > $(WIRE_WORK)/$$name.log 2>&1 || { tail -20 $(WIRE_WORK)/$$name.log; exit 1; }; \
	    $(LOG_CHECK) $(WIRE_WORK)/$$name.log || exit 1; \
	done
	python3 scripts/wire_groups.py $(foreach name,$(wire_names),$(name)=$(WIRE_WORK)/$(name).tsv) \
	    --nets $(WIRE_WORK)/signals > $(WIRE_WORK)/wire_groups.tsv
	column -t -s '	' $(WIRE_WORK)/wire_groups.tsv

.PHONY: wire-groups
