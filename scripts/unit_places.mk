# Where the spare clusters, demux stages and partition port registers stand: make unit-places

ifndef PNR_RUN
include tools/tools.mk
endif

PLACES_WORK = build/unit_places

# $(call unit_places,SCRIPT,LEVEL,REPORT): the report is removed again when the run fails
unit_places = PLACES_DB=build/$(2)/6_final.odb PLACES_REPORT=$(3) \
    $(PNR_RUN) scripts/$(1).tcl > $(PLACES_WORK)/$(1)_$(2).log 2>&1 \
    || { tail -20 $(PLACES_WORK)/$(1)_$(2).log; rm -f $(3); exit 1; }; \
    $(LOG_CHECK) $(PLACES_WORK)/$(1)_$(2).log || { rm -f $(3); exit 1; }; \
    test -s $(3) || { echo "FAIL: $(3) is empty"; exit 1; }; \
    echo "wrote $(3)"

unit-places:
	@for file in build/dpoa_stream/6_final.odb build/dpoa_top/6_final.odb; do \
	    test -f $$file || { echo "FAIL: $$file does not exist"; exit 1; }; \
	done
	rm -rf $(PLACES_WORK)
	rm -f build/dpoa_stream/reports/spare_distances.txt build/dpoa_top/reports/spare_distances.txt \
	    build/dpoa_top/reports/demux_stages.txt
	mkdir -p $(PLACES_WORK) build/dpoa_stream/reports build/dpoa_top/reports
	@$(call unit_places,spare_distances,dpoa_stream,build/dpoa_stream/reports/spare_distances.txt)
	@$(call unit_places,spare_distances,dpoa_top,build/dpoa_top/reports/spare_distances.txt)
	@$(call unit_places,demux_stages,dpoa_top,build/dpoa_top/reports/demux_stages.txt)

.PHONY: unit-places
