# Trials of the top's flow to global route on other held places or clock settings, each in a folder
# of its own: make trial TRIAL=NAME, for NAME in $(TRIALS). A trial ends where the global route
# stage ends, or where that stage stops at its setup limit with its reports written, and prints
# the register clock spread of the clock tree and global route stages side by side.
#
# The four trials rebuild two trials of release 1.9.1, on its held places of revision F (R3 at the
# middle of its half, R4 and the pair registers at the channel between their pair):
#   r3-before, r3-after        R3 boxes 1.62 um towards R2
#   pairs-before, pairs-after  pair register boxes 1.62 um towards their link's slot multiplexer
# -before runs the clock settings of release 1.9.1 (trunk on any layer, tree cells free in the
# repairs), -after those of this flow.

TRIALS = r3-before r3-after pairs-before pairs-after
TRIAL_WORK = build/trials

# revision F places, with $(1) to $(4) the offsets of the R3 boxes and of the pair boxes
trial_places = demux_r3_south u_demux ch1$(1) u_demux.g_half[0]. \
               demux_r3_north u_demux ch5$(2) u_demux.g_half[1]. \
               demux_r4_01 u_demux ch0 u_demux.g_pair[0]. \
               demux_r4_23 u_demux ch2 u_demux.g_pair[1]. \
               demux_r4_45 u_demux ch4 u_demux.g_pair[2]. \
               demux_r4_67 u_demux ch6 u_demux.g_pair[3]. \
               link0_pair01 u_link0 ch0$(3) u_link0.g_pair[0]. \
               link0_pair23 u_link0 ch2$(4) u_link0.g_pair[1]. \
               link1_pair45 u_link1 ch4$(3) u_link1.g_pair[0]. \
               link1_pair67 u_link1 ch6$(4) u_link1.g_pair[1].
trial_spares = demux_r2 u_demux 0.5,ch3 full u_demux.r1_,u_demux.r2_ \
               demux_r3_south u_demux 0.5,ch1 small u_demux.g_half[0]. \
               demux_r3_north u_demux 0.5,ch5 small u_demux.g_half[1]. \
               demux_r4_01 u_demux 0.5,ch0 small u_demux.g_pair[0]. \
               demux_r4_23 u_demux 0.5,ch2 small u_demux.g_pair[1]. \
               demux_r4_45 u_demux 0.5,ch4 small u_demux.g_pair[2]. \
               demux_r4_67 u_demux 0.5,ch6 small u_demux.g_pair[3]. \
               link0_south u_link0 0.5,0.5 full u_link0. \
               link0_north u_link0 0.5,0.65 full u_link0. \
               link0_pair01 u_link0 0.5,ch0 small u_link0.g_pair[0]. \
               link1_south u_link1 0.5,0.35 full u_link1. \
               link1_north u_link1 0.5,0.5 full u_link1. \
               link1_pair67 u_link1 0.5,ch6 small u_link1.g_pair[1].

TRIAL_PLACES_r3     = $(call trial_places,+1.62,-1.62,,)
TRIAL_PLACES_pairs  = $(call trial_places,,,+1.62,-1.62)
TRIAL_CLOCK_before  = CLOCK_ROUTING_LAYERS= TREE_CELLS_HELD=0
TRIAL_CLOCK_after   = CLOCK_ROUTING_LAYERS=M5-M7 TREE_CELLS_HELD=1

trial_kind  = $(word 1,$(subst -, ,$(TRIAL)))
trial_clock = $(word 2,$(subst -, ,$(TRIAL)))
TRIAL_RESULTS = $(TRIAL_WORK)/$(TRIAL)

trial:
	@test -n "$(filter $(TRIAL),$(TRIALS))" || { echo "FAIL: TRIAL must be one of $(TRIALS)"; exit 1; }
	mkdir -p $(TRIAL_RESULTS)
	$(MAKE) --no-print-directory -f flow/flow.mk DESIGN=dpoa_top RESULTS=$(TRIAL_RESULTS) \
	    STAGE_REGIONS="$(TRIAL_PLACES_$(trial_kind))" STAGE_REACHES= SPARE_CLUSTERS="$(trial_spares)" \
	    $(TRIAL_CLOCK_$(trial_clock)) CLOCK_ROUTE_REPORT=1 global_route > $(TRIAL_RESULTS)/make.log 2>&1 \
	    || grep -E '^Error: global_route.tcl, .*setup misses by [0-9.]+ ps at the slow corner on global routes' \
	        $(TRIAL_RESULTS)/logs/5_1_global_route.log \
	    || { tail -20 $(TRIAL_RESULTS)/make.log; exit 1; }
	test -s $(TRIAL_RESULTS)/reports/5_1_global_route_clock.txt
	grep -E '^(4_1_cts|5_1_global_route).* slow ' $(TRIAL_RESULTS)/reports/5_1_global_route_clock.txt
	grep '^setup_wns_slow' $(TRIAL_RESULTS)/reports/5_1_global_route_summary.txt

.PHONY: trial

# Slack of the register-stage paths of revision G on a final top (sign-off's extraction), at both
# grades: make stage-paths [PATHS_RESULTS=FOLDER] [PATHS_OUT=FOLDER]
PATHS_RESULTS ?= build/dpoa_top
PATHS_OUT     ?= build/stage_paths

stage-paths:
	@for name in 6_final.odb views/dpoa_top.spef; do \
	    test -f $(PATHS_RESULTS)/$$name || { echo "FAIL: $(PATHS_RESULTS)/$$name is missing"; exit 1; }; \
	done
	mkdir -p $(PATHS_OUT)
	$(MAKE) --no-print-directory -f flow/flow.mk -f scripts/trials.mk DESIGN=dpoa_top \
	    PARTITION_RESULTS=$(dir $(patsubst %/,%,$(PATHS_RESULTS)))dpoa_stream stage-paths-run

stage-paths-run:
	@for grade in nominal fast; do \
	    PATHS_DB=$(PATHS_RESULTS)/6_final.odb PATHS_SPEF=$(PATHS_RESULTS)/views/dpoa_top.spef \
	    PATHS_SDC=$$(test $$grade = fast && echo constraints/dpoa_top_fast.func.sdc || echo constraints/dpoa_top.func.sdc) \
	    PATHS_REPORT=$(PATHS_OUT)/stage_paths_$$grade.tsv $(PNR_RUN) scripts/stage_paths.tcl \
	        > $(PATHS_OUT)/stage_paths_$$grade.log 2>&1 || { tail -20 $(PATHS_OUT)/stage_paths_$$grade.log; exit 1; }; \
	    $(LOG_CHECK) $(PATHS_OUT)/stage_paths_$$grade.log || exit 1; \
	    echo "$$grade grade:"; column -t -s '	' $(PATHS_OUT)/stage_paths_$$grade.tsv; \
	done

.PHONY: stage-paths stage-paths-run
