# Release 1.2, the work counters: the patched source tree and its function checks

.PHONY: counters-src counters-model-test counters-check-cases counters-test counters-bench counters-saturation \
    counters-saturation-fault FORCE

# eco/counters/design.json names the patched files by these paths, so the folder is fixed.
COUNTERS_BUILD  := build/counters
COUNTERS_SRC    := $(COUNTERS_BUILD)/src
COUNTERS_CONFIG := signoff/rigaudon_vre-counters.toml
COUNTERS_PATCHES := $(wildcard $(addprefix eco/counters/,rtl.patch model.patch tb.patch))

# The patched generator writes and checks tests/cases beside its own model folder, so the cases are
# copied as well. The bench still reads the committed ones, from the repository root.
COUNTERS_TREES := rtl model tb tests/cases

# The copy is keyed on the content of what goes into it, so that a fresh checkout, whose files all
# carry the checkout's date, does not rebuild it, and an edit that keeps the date does.
$(COUNTERS_BUILD)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@find $(COUNTERS_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort \
	    | xargs sha256sum > $@.new
	@printf '%s\n' $(COUNTERS_PATCHES) | xargs -r sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COUNTERS_SRC)/.patched: $(COUNTERS_BUILD)/inputs.sha256
	rm -rf $(COUNTERS_SRC)
	mkdir -p $(COUNTERS_SRC)
	find $(COUNTERS_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | xargs cp --parents -t $(COUNTERS_SRC)
	@for patch in $(COUNTERS_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(COUNTERS_SRC) -i $(CURDIR)/$$patch \
	        || { echo "counters: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	touch $@

counters-src: $(COUNTERS_SRC)/.patched

counters-model-test: $(COUNTERS_SRC)/.patched
	python3 -m unittest discover -s $(COUNTERS_SRC)/model -p 'test_*.py'

# the committed cases against a fresh run of the patched generator
counters-check-cases: $(COUNTERS_SRC)/.patched
	python3 $(COUNTERS_SRC)/model/gen_cases.py --check

# lock, design, bench, coverage and mutants of release 1.2, as make test runs them
counters-test: $(COUNTERS_SRC)/.patched
	signoff run $(COUNTERS_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/test-1.2

counters-bench: $(COUNTERS_SRC)/.patched
	signoff run $(COUNTERS_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-1.2

# Counters preloaded near the top: saturation, clear and core reset, and the AXI4-Lite reads
counters-saturation: $(COUNTERS_SRC)/.patched
	tests/counters/run.sh

# Counters that wrap instead of saturating must fail, and only where the top is passed.
counters-saturation-fault: $(COUNTERS_SRC)/.patched
	@mkdir -p $(COUNTERS_BUILD)/saturation
	@if tests/counters/run.sh --wrap > $(COUNTERS_BUILD)/saturation/wrap.log 2>&1; then \
	    echo "counters-saturation-fault: FAIL (wrapping counters passed)"; exit 1; fi
	@log=$(COUNTERS_BUILD)/saturation/wrap.log; \
	grep -q '^counters: samples +2 from 0xfffffffe gave 0x00000000, expected 0xffffffff' $$log \
	    && grep -q '^counters: skips +1 from 0xffffffff gave 0x00000000, expected 0xffffffff' $$log \
	    && [ "$$(grep '^counters: .* expected ' $$log | grep -vc ' expected 0xffffffff ')" -eq 0 ] \
	    || { tail -20 $$log; echo "counters-saturation-fault: FAIL (the wrapping run did not fail on saturation alone)"; exit 1; }
	@echo "counters-saturation-fault: PASS (wrapping counters fail on saturation)"
