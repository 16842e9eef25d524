# Pictures of the layouts for the documents, drawn by OpenROAD's GUI offscreen from DEF

PICTURE_NAME = $(DESIGN)
PICTURES = build/pictures/$(PICTURE_NAME)

# pixels across: the partition at README size, the tall top in portrait
PICTURE_PIXELS_dpoa_stream = 1400
PICTURE_PIXELS_dpoa_top    = 700

# $(call picture_run,DEF,VIEW,PNG)
picture_run = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_VIEW=$(2) PICTURE=$(3) \
    PICTURE_WIDTH=$(PICTURE_PIXELS_$(PICTURE_NAME)) \
    openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl

LEVEL_VIEW = flow/picture_$(PICTURE_NAME).tcl

$(PICTURES) doc/images:
	mkdir -p $@

# a stage's picture beside its DEF
$(RESULTS)/%.png: $(RESULTS)/%.def flow/picture.tcl $(LEVEL_VIEW)
	$(call picture_run,$<,$(LEVEL_VIEW),$@) > $(LOGS)/$*_picture.log 2>&1

# Each picture is drawn in the scratch folder first and copied over the documents' own only when
# the drawing has passed, so a failed run leaves the committed picture in place.
picture_check = ($(LOG_CHECK) $(1) && test -s $(2)) || (tail -20 $(1); exit 1)

# the routed level
doc/images/$(PICTURE_NAME).png: $(RESULTS)/6_final.def flow/picture.tcl $(LEVEL_VIEW) | $(PICTURES) doc/images
	rm -f $(PICTURES)/6_final.png
	$(call picture_run,$<,$(LEVEL_VIEW),$(PICTURES)/6_final.png) > $(PICTURES)/6_final_picture.log 2>&1 \
	    || (tail -20 $(PICTURES)/6_final_picture.log; exit 1)
	$(call picture_check,$(PICTURES)/6_final_picture.log,$(PICTURES)/6_final.png)
	cp $(PICTURES)/6_final.png $@

# Routing congestion of global routes from the clock tree stage, where the flow's global route
# stage starts. OpenROAD cannot read the router's database, so that stage is written out as DEF
# and routed again by OpenROAD's own global router.
$(PICTURES)/4_1_cts.def: $(RESULTS)/4_1_cts.odb flow/picture_def.tcl | $(PICTURES)
	PICTURE_DB=$< PICTURE_DEF=$@ $(PNR_RUN) flow/picture_def.tcl > $(PICTURES)/4_1_cts_def.log 2>&1 \
	    || (tail -20 $(PICTURES)/4_1_cts_def.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(PICTURES)/4_1_cts_def.log

doc/images/$(DESIGN)_congestion.png: $(PICTURES)/4_1_cts.def flow/picture.tcl flow/picture_congestion.tcl \
        flow/$(DESIGN)/config.mk | doc/images
	rm -f $(PICTURES)/congestion.png
	PICTURE_REPORT=$(PICTURES)/congestion.rpt PICTURE_HEATMAP=$(PICTURES)/congestion.csv \
	    $(call picture_run,$<,flow/picture_congestion.tcl,$(PICTURES)/congestion.png) > $(PICTURES)/congestion.log 2>&1 \
	    || (tail -20 $(PICTURES)/congestion.log; exit 1)
	$(call picture_check,$(PICTURES)/congestion.log,$(PICTURES)/congestion.png)
	cp $(PICTURES)/congestion.png $@
	sed -n '/Final congestion report/,/^Total/p' $(PICTURES)/congestion.log

picture: doc/images/$(PICTURE_NAME).png
picture-congestion: doc/images/$(DESIGN)_congestion.png

.PHONY: picture picture-congestion

# The partition's clock tree, from a final layout given as CLOCK_TREE_DEF
CLOCK_TREE_DEF     ?= $(RESULTS)/6_final.def
CLOCK_TREE_PICTURE ?= doc/images/$(DESIGN)_clock_tree.png

picture-clock-tree: flow/picture.tcl flow/picture_clock_tree.tcl | $(PICTURES)
	$(call need,$(CLOCK_TREE_DEF))
	rm -f $(PICTURES)/clock_tree.png
	$(call picture_run,$(CLOCK_TREE_DEF),flow/picture_clock_tree.tcl,$(PICTURES)/clock_tree.png) > $(PICTURES)/clock_tree.log 2>&1 \
	    || (tail -20 $(PICTURES)/clock_tree.log; exit 1)
	$(call picture_check,$(PICTURES)/clock_tree.log,$(PICTURES)/clock_tree.png)
	grep '^clock tree:' $(PICTURES)/clock_tree.log
	mkdir -p $(dir $(CLOCK_TREE_PICTURE))
	cp $(PICTURES)/clock_tree.png $(CLOCK_TREE_PICTURE)

.PHONY: picture-clock-tree

# The assembled top at README size, from a routed top given as OVERVIEW_DEF
OVERVIEW_DEF     ?= $(RESULTS)/6_final.def
OVERVIEW_PICTURE ?= doc/images/$(DESIGN)_overview.png
# pixels on the long side
OVERVIEW_PIXELS  ?= 800

picture-overview: flow/picture.tcl flow/picture_overview.tcl | $(PICTURES)
	$(call need,$(OVERVIEW_DEF) $(MACRO_LEFS))
	rm -f $(PICTURES)/overview.png
	OVERVIEW_PIXELS=$(OVERVIEW_PIXELS) \
	    $(call picture_run,$(OVERVIEW_DEF),flow/picture_overview.tcl,$(PICTURES)/overview.png) > $(PICTURES)/overview.log 2>&1 \
	    || (tail -20 $(PICTURES)/overview.log; exit 1)
	$(call picture_check,$(PICTURES)/overview.log,$(PICTURES)/overview.png)
	grep '^overview:' $(PICTURES)/overview.log
	mkdir -p $(dir $(OVERVIEW_PICTURE))
	cp $(PICTURES)/overview.png $(OVERVIEW_PICTURE)

.PHONY: picture-overview

# DRC markers of one rule in a window of the final GDS, from a whole sign-off run's DRC folder
DRC_WINDOW_RUN     ?= build/signoff_full_$(DESIGN)
DRC_WINDOW_RULE    ?= V1.S.4
DRC_WINDOW_BOX     ?= 3.5 296.9 5.7 297.6
DRC_WINDOW_PICTURE ?= doc/images/$(DESIGN)_drc_window.png

picture-drc-window: flow/picture_drc_window.py | $(PICTURES)
	$(call need,$(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(DRC_WINDOW_RUN)/drc/violations.txt)
	rm -f $(PICTURES)/drc_window.png
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd def_file=$(RESULTS)/6_final.def \
	    -rd markers=$(DRC_WINDOW_RUN)/drc/violations.txt -rd rule=$(DRC_WINDOW_RULE) -rd box="$(DRC_WINDOW_BOX)" \
	    -rd out=$(PICTURES)/drc_window.png -rd width=1400 -r flow/picture_drc_window.py > $(PICTURES)/drc_window.log 2>&1 \
	    || (tail -20 $(PICTURES)/drc_window.log; exit 1)
	test -s $(PICTURES)/drc_window.png
	grep -e ' marker at ' -e '^window picture:' $(PICTURES)/drc_window.log
	mkdir -p $(dir $(DRC_WINDOW_PICTURE))
	cp $(PICTURES)/drc_window.png $(DRC_WINDOW_PICTURE)

.PHONY: picture-drc-window
