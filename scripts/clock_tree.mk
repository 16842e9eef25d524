# Clock tree of a final layout by branch, as a table:
# make clock-tree DESIGN=NAME TREE_RESULTS=DIR TREE_OUT=FILE [TREE_POWER=RUN/power/instances.tsv],
# and make clock-tree-fails DESIGN=NAME TREE_RESULTS=DIR to see it fail on a latency report that it
# does not match

TREE_WORK ?= build/clock_tree/$(DESIGN)
# The top's blocks are timed by the views of the partition in the folder beside it
TREE_PARTITION ?= $(dir $(patsubst %/,%,$(TREE_RESULTS)))dpoa_stream
# Port groups whose capture registers count the hold buffers of the final round apart
TREE_PORT_GROUPS_dpoa_top = rtr_* scan_in*

clock-tree:
	@test -n "$(DESIGN)" -a -n "$(TREE_RESULTS)" -a -n "$(TREE_OUT)" \
	    || { echo "FAIL: clock-tree needs DESIGN, TREE_RESULTS and TREE_OUT"; exit 1; }
	@for name in 6_final.odb 6_1_eco.odb 5_3_fill.odb reports/6_final_latency.txt; do \
	    test -f $(TREE_RESULTS)/$$name || { echo "FAIL: $(TREE_RESULTS)/$$name is missing"; exit 1; }; \
	done
	@test -z "$(TREE_POWER)" -o -f "$(TREE_POWER)" || { echo "FAIL: $(TREE_POWER) is missing"; exit 1; }
	rm -rf $(TREE_WORK)
	rm -f $(TREE_OUT)
	mkdir -p $(TREE_WORK) $(dir $(TREE_OUT))
	$(MAKE) --no-print-directory -f flow/flow.mk -f scripts/clock_tree.mk DESIGN=$(DESIGN) \
	    PARTITION_RESULTS=$(TREE_PARTITION) clock-tree-table

# Run inside the level's flow settings, which clock-tree reads
tree_list = TREE_LIST_DB=$(TREE_RESULTS)/$(1).odb TREE_LIST=$(TREE_WORK)/$(1).txt \
    $(PNR_RUN) scripts/clock_tree.tcl > $(TREE_WORK)/$(1).log 2>&1 || (tail -20 $(TREE_WORK)/$(1).log; exit 1)

clock-tree-table:
	$(call tree_list,5_3_fill)
	$(call tree_list,6_1_eco)
	TREE_BEFORE_LIST=$(TREE_WORK)/5_3_fill.txt TREE_ECO_LIST=$(TREE_WORK)/6_1_eco.txt \
	    TREE_PORT_GROUPS="$(TREE_PORT_GROUPS_$(DESIGN))" \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(TREE_WORK)/clock_tree.log 2>&1 || (tail -20 $(TREE_WORK)/clock_tree.log; exit 1)
	$(LOG_CHECK) $(TREE_WORK)/clock_tree.log
	test -s $(TREE_OUT)
	grep '^wrote ' $(TREE_WORK)/clock_tree.log

# The bad input is the level's own results with the final latency report's slow mean 1 ps higher
clock-tree-fails:
	@test -n "$(DESIGN)" -a -n "$(TREE_RESULTS)" || { echo "FAIL: clock-tree-fails needs DESIGN and TREE_RESULTS"; exit 1; }
	rm -rf $(TREE_WORK)_fails
	mkdir -p $(TREE_WORK)_fails/results/reports
	ln -s $(abspath $(TREE_RESULTS)/6_final.odb $(TREE_RESULTS)/6_1_eco.odb $(TREE_RESULTS)/5_3_fill.odb) \
	    $(TREE_WORK)_fails/results/
	awk '$$1 == "slow" && $$2 == "registers" { $$8 = sprintf("%.1f", $$8 + 1) } { print }' \
	    $(TREE_RESULTS)/reports/6_final_latency.txt > $(TREE_WORK)_fails/results/reports/6_final_latency.txt
	! cmp -s $(TREE_RESULTS)/reports/6_final_latency.txt $(TREE_WORK)_fails/results/reports/6_final_latency.txt
	! $(MAKE) --no-print-directory -f scripts/clock_tree.mk clock-tree DESIGN=$(DESIGN) \
	    TREE_RESULTS=$(TREE_WORK)_fails/results TREE_PARTITION=$(TREE_PARTITION) TREE_WORK=$(TREE_WORK)_fails/work \
	    TREE_OUT=$(TREE_WORK)_fails/clock_tree.txt > $(TREE_WORK)_fails/make.log 2>&1
	grep -E 'slow: [0-9]+ registers with a mean of .* ps here, [0-9]+ with .* ps in ' $(TREE_WORK)_fails/work/clock_tree.log
	test ! -e $(TREE_WORK)_fails/clock_tree.txt
	@echo "the clock tree table fails on a latency report that it does not match"

.PHONY: clock-tree clock-tree-table clock-tree-fails

# Every register's level and chain of tree cells, and the tree cells, of one database:
# make register-levels DESIGN=NAME LEVELS_DB=DB [LEVELS_WIRES=placement|global_route|extracted|FILE.spef]
LEVELS_WIRES ?= extracted
LEVELS_OUT   ?= build/clock_tree/$(DESIGN)/register_levels_$(basename $(notdir $(LEVELS_DB)))

register-levels:
	@test -n "$(DESIGN)" -a -f "$(LEVELS_DB)" || { echo "FAIL: register-levels needs DESIGN and an existing LEVELS_DB"; exit 1; }
	mkdir -p $(dir $(LEVELS_OUT))
	$(MAKE) --no-print-directory -f flow/flow.mk -f scripts/clock_tree.mk DESIGN=$(DESIGN) register-levels-run

register-levels-run:
	LEVELS_DB=$(LEVELS_DB) LEVELS_WIRES=$(LEVELS_WIRES) LEVELS_REGISTERS=$(LEVELS_OUT)_registers.tsv \
	    LEVELS_CELLS=$(LEVELS_OUT)_cells.tsv $(PNR_RUN) scripts/register_levels.tcl > $(LEVELS_OUT).log 2>&1 \
	    || (tail -20 $(LEVELS_OUT).log; exit 1)
	$(LOG_CHECK) $(LEVELS_OUT).log
	grep -e '^level ' -e '^wrote ' $(LEVELS_OUT).log

.PHONY: register-levels register-levels-run
