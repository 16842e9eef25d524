# Where the spare clusters, the register stages and the partition port registers stand in the
# placed and the final layouts: make unit-places

ifndef PNR_RUN
include tools/tools.mk
endif

PLACES_WORK = build/unit_places
PLACES_STAGES = 3_3_place 6_final

# $(call unit_places,SCRIPT,LEVEL,STAGE): the report is removed again when the run fails
unit_places = report=build/$(2)/reports/$(1)_$(3).txt; \
    PLACES_DB=build/$(2)/$(3).odb PLACES_REPORT=$$report \
    $(PNR_RUN) scripts/$(1).tcl > $(PLACES_WORK)/$(1)_$(2)_$(3).log 2>&1 \
    || { tail -20 $(PLACES_WORK)/$(1)_$(2)_$(3).log; rm -f $$report; exit 1; }; \
    $(LOG_CHECK) $(PLACES_WORK)/$(1)_$(2)_$(3).log || { rm -f $$report; exit 1; }; \
    test -s $$report || { echo "FAIL: $$report is empty"; exit 1; }; \
    echo "wrote $$report"

unit-places:
	@for stage in $(PLACES_STAGES); do \
	    for level in dpoa_stream dpoa_top; do \
	        test -f build/$$level/$$stage.odb || { echo "FAIL: build/$$level/$$stage.odb does not exist"; exit 1; }; \
	    done; \
	done
	rm -rf $(PLACES_WORK)
	rm -f $(foreach stage,$(PLACES_STAGES),build/dpoa_stream/reports/spare_distances_$(stage).txt \
	    build/dpoa_top/reports/spare_distances_$(stage).txt build/dpoa_top/reports/demux_stages_$(stage).txt)
	mkdir -p $(PLACES_WORK) build/dpoa_stream/reports build/dpoa_top/reports
	@$(foreach stage,$(PLACES_STAGES),$(call unit_places,spare_distances,dpoa_stream,$(stage)) && \
	    $(call unit_places,spare_distances,dpoa_top,$(stage)) && \
	    $(call unit_places,demux_stages,dpoa_top,$(stage)) &&) true

.PHONY: unit-places
