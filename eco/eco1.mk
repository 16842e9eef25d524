# Sources of the partition with the alarm mask: the frozen RTL, benches, model and tests copied to
# build/dpoa_stream_eco1/src, each patch of eco/eco1 applied there, and the vectors written again
# by the patched generators

ECO1_DIR := build/dpoa_stream_eco1
ECO1_SRC := build/dpoa_stream_eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FROZEN = $(shell find rtl tb model sim tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

eco1-sources: $(ECO1_SRC)/.stream_vectors $(ECO1_SRC)/.top_vectors

# File list of the copy
# It is rewritten only when a patch or frozen file is added or removed, so that the copy is then
# built again although no remaining file is newer.
$(ECO1_DIR)/sources.list: eco1-always
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_PATCHES) $(ECO1_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy and patches
# No fuzz, so a patch whose context has moved away from the frozen files stops the build.
$(ECO1_SRC)/.patched: $(ECO1_DIR)/sources.list $(ECO1_PATCHES) $(ECO1_FROZEN) eco/eco1.mk
	@rm -rf build/dpoa_stream_eco1/src
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model sim tests $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 -F0 -f -s --no-backup-if-mismatch < $$patch > $(ECO1_DIR)/sources_patch.log 2>&1 || { \
	        cat $(ECO1_DIR)/sources_patch.log; \
	        echo "eco1: $$patch does not apply exactly to the frozen files; the copy is not built" >&2; \
	        exit 1; }; \
	done
	@touch $@

# Vectors from the patched model
$(ECO1_SRC)/.stream_vectors: $(ECO1_SRC)/.patched
	@cd $(ECO1_SRC) && python3 tests/cases/gen_stream.py > ../sources_gen_stream.log 2>&1 || { \
	    tail -20 ../sources_gen_stream.log; echo "eco1: the partition's vectors could not be written" >&2; exit 1; }
	@touch $@

$(ECO1_SRC)/.top_vectors: $(ECO1_SRC)/.patched
	@cd $(ECO1_SRC) && python3 tests/cases/gen_top.py > ../sources_gen_top.log 2>&1 || { \
	    tail -20 ../sources_gen_top.log; echo "eco1: the top's vectors could not be written" >&2; exit 1; }
	@touch $@

# Patch check on the frozen files themselves, without changing them
eco1-patch-check:
	@status=0; \
	for patch in $(ECO1_PATCHES); do \
	    result=$$(patch -p1 -F0 -f -s --dry-run < $$patch 2>&1) || { \
	        echo "$$result" >&2; \
	        echo "eco1: $$patch no longer applies exactly to the frozen files" >&2; status=1; }; \
	done; \
	exit $$status

# The check must fail on a copy of the RTL patch with one context line changed
eco1-patch-check-fails:
	@mkdir -p $(ECO1_DIR)
	@! $(MAKE) --no-print-directory -f eco/eco1.mk eco1-patch-check \
	    ECO1_PATCHES=tests/cases/eco1_stale_context.patch > $(ECO1_DIR)/patch_check_fails.log 2>&1
	@grep -q 'eco1: tests/cases/eco1_stale_context.patch no longer applies' $(ECO1_DIR)/patch_check_fails.log
	@echo "the patch check fails on a patch whose context no longer matches"

eco1-always:

.PHONY: eco1-sources eco1-patch-check eco1-patch-check-fails eco1-always
