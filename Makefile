# Both levels through placement: make
# One stage of one level: make stream-floorplan, make top-global_place, and so on

LEVEL = $(MAKE) --no-print-directory -f flow/flow.mk

all: stream-place top-place

# stages: synth floorplan pdn scan_swap global_place scan_stitch place abstract,
# and the checks: check-floorplan check-vt check-fails equiv
stream-%:
	$(LEVEL) DESIGN=dpoa_stream $*

# The top is laid out around the views of the placed partition
top-%: stream-abstract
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
