# Hand-off views of each level

# hand-off views of the routed level: LEF and one Liberty file a corner, each written in a session
# with that corner alone, beside the netlist, parasitics, constraints and GDS of the final stage
VIEWS = $(RESULTS)/views

$(VIEWS)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/abstract.sdc flow/abstract.tcl
	mkdir -p $(VIEWS)
	CORNER=$* CORNER_LIBS="$(call corner_libs,$(CORNER_KIT_$*))" ABSTRACT_SDC=$(RESULTS)/abstract.sdc \
	    ABSTRACT_DB=$(RESULTS)/6_final.odb ABSTRACT_SPEF=$(RESULTS)/6_final.spef ABSTRACT_OUT=$(VIEWS) \
	    $(PNR_RUN) flow/abstract.tcl > $(LOGS)/6_views_$*.log 2>&1 || (tail -20 $(LOGS)/6_views_$*.log; exit 1)
	$(LOG_CHECK) $(LOGS)/6_views_$*.log

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib

views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_typical.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN).lef \
       $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.gds

.PHONY: views
