# Both levels to GDS, with the partition's hand-off views: make
# One stage of one level: make stream-floorplan, make top-global_route, and so on

LEVEL = $(MAKE) --no-print-directory -f flow/flow.mk

all: stream-views top-gds

# stages: synth floorplan pdn scan_swap global_place scan_stitch place cts global_route route fill
# eco final gds views, the placed partition's abstract, and the checks: check-floorplan check-vt
# check-fails equiv
stream-%:
	$(LEVEL) DESIGN=dpoa_stream $*

# The top is laid out around the views of the routed partition
top-%: stream-views
	$(LEVEL) DESIGN=dpoa_top $*

# sign-off of constraints and taps on each placed level
early: early-dpoa_stream early-dpoa_top

early-dpoa_stream: stream-place
early-dpoa_top: top-place

early-%:
	signoff run signoff/$*.toml --early build/$*/3_3_place.def --out build/signoff_early_$*

# sign-off's lock, design and bench checks at each level
signoff-bench: stream-synth top-synth
	signoff run signoff/dpoa_stream.toml --only lock,design,bench --out build/signoff_bench_dpoa_stream
	signoff run signoff/dpoa_top.toml --only lock,design,bench --out build/signoff_bench_dpoa_top

# landing checks
ci: all stream-check-floorplan top-check-floorplan stream-check-vt top-check-vt stream-check-fails \
    stream-equiv early signoff-bench

.PHONY: all early ci signoff-bench

# ---------------------------------------------------------------------------------------------
# Own checks beyond sign-off, at both levels, on the netlists and layouts that are built:
# make checks, and make checks-fail to see each fail on its bad input

checks:
	@status=0; \
	$(LEVEL) -k DESIGN=dpoa_stream check-scan check-xstate check-targets || status=1; \
	$(LEVEL) -k DESIGN=dpoa_top check-scan check-xstate check-targets check-flat || status=1; \
	exit $$status

checks-fail:
	$(LEVEL) DESIGN=dpoa_stream check-scan-fails check-xstate-fails check-targets-fails
	$(LEVEL) DESIGN=dpoa_top check-targets-fails check-flat-fails

# flat timing of the placed levels, with parasitics estimated from placement and ideal clocks
flat-placed:
	$(LEVEL) DESIGN=dpoa_top check-flat-placed

.PHONY: checks checks-fail flat-placed
