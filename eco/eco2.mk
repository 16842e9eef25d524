# Sources of the partition with the truncated packet flag: the frozen RTL, benches, model and tests
# copied to build/dpoa_stream_eco2/src, each patch of eco/eco2 applied there, and the vectors
# written again by the patched generators

ECO2_DIR := build/dpoa_stream_eco2
ECO2_SRC := build/dpoa_stream_eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_FROZEN = $(shell find rtl tb model sim tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

eco2-sources: $(ECO2_SRC)/.stream_vectors $(ECO2_SRC)/.top_vectors

# File list of the copy
# It is rewritten only when a patch or frozen file is added or removed, so that the copy is then
# built again although no remaining file is newer.
$(ECO2_DIR)/sources.list: eco2-always
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_PATCHES) $(ECO2_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy and patches
# No fuzz, so a patch whose context has moved away from the frozen files stops the build.
$(ECO2_SRC)/.patched: $(ECO2_DIR)/sources.list $(ECO2_PATCHES) $(ECO2_FROZEN) eco/eco2.mk
	@rm -rf build/dpoa_stream_eco2/src
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model sim tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 -F0 -f -s --no-backup-if-mismatch < $$patch > $(ECO2_DIR)/sources_patch.log 2>&1 || { \
	        cat $(ECO2_DIR)/sources_patch.log; \
	        echo "eco2: $$patch does not apply exactly to the frozen files; the copy is not built" >&2; \
	        exit 1; }; \
	done
	@touch $@

# Vectors from the patched model
$(ECO2_SRC)/.stream_vectors: $(ECO2_SRC)/.patched
	@cd $(ECO2_SRC) && python3 tests/cases/gen_stream.py > ../sources_gen_stream.log 2>&1 || { \
	    tail -20 ../sources_gen_stream.log; echo "eco2: the partition's vectors could not be written" >&2; exit 1; }
	@touch $@

$(ECO2_SRC)/.top_vectors: $(ECO2_SRC)/.patched
	@cd $(ECO2_SRC) && python3 tests/cases/gen_top.py > ../sources_gen_top.log 2>&1 || { \
	    tail -20 ../sources_gen_top.log; echo "eco2: the top's vectors could not be written" >&2; exit 1; }
	@touch $@

# Patch check on the frozen files themselves, without changing them
eco2-patch-check:
	@status=0; \
	for patch in $(ECO2_PATCHES); do \
	    result=$$(patch -p1 -F0 -f -s --dry-run < $$patch 2>&1) || { \
	        echo "$$result" >&2; \
	        echo "eco2: $$patch no longer applies exactly to the frozen files" >&2; status=1; }; \
	done; \
	exit $$status

# The check must fail on a copy of the RTL patch with one context line changed
eco2-patch-check-fails:
	@mkdir -p $(ECO2_DIR)
	@! $(MAKE) --no-print-directory -f eco/eco2.mk eco2-patch-check \
	    ECO2_PATCHES=tests/cases/eco2_stale_context.patch > $(ECO2_DIR)/patch_check_fails.log 2>&1
	@grep -q 'eco2: tests/cases/eco2_stale_context.patch no longer applies' $(ECO2_DIR)/patch_check_fails.log
	@echo "the patch check fails on a patch whose context no longer matches"

eco2-always:

.PHONY: eco2-sources eco2-patch-check eco2-patch-check-fails eco2-always
