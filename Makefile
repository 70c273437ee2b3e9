# Rigaudon-VRE: simulation, flow and sign-off entry points

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rigaudon_vre.toml
SIGNOFF_OUT    ?= build/signoff

.PHONY: all test model-test cases check-cases bench early ci-flow signoff signoff-flow signoff-run-flow checks-flow \
    check-targets check-targets-fault counters-saturation counters-saturation-fault clean

all: place

include flow/flow.mk
include flow/eco/eco.mk
include scripts/checks.mk
include scripts/handoff.mk

# reference model and vectors
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

# Counters preloaded near the top: saturation, clear and core reset, and the AXI4-Lite reads
counters-saturation:
	tests/counters/run.sh

# Counters that wrap instead of saturating must fail, and only where the top is passed.
counters-saturation-fault:
	@mkdir -p build/saturation
	@if tests/counters/run.sh --wrap > build/saturation/wrap.log 2>&1; then \
	    echo "counters-saturation-fault: FAIL (wrapping counters passed)"; exit 1; fi
	@log=build/saturation/wrap.log; \
	grep -q '^counters: samples +2 from 0xfffffffe gave 0x00000000, expected 0xffffffff' $$log \
	    && grep -q '^counters: skips +1 from 0xffffffff gave 0x00000000, expected 0xffffffff' $$log \
	    && [ "$$(grep '^counters: .* expected ' $$log | grep -vc ' expected 0xffffffff ')" -eq 0 ] \
	    || { tail -20 $$log; echo "counters-saturation-fault: FAIL (the wrapping run did not fail on saturation alone)"; exit 1; }
	@echo "counters-saturation-fault: PASS (wrapping counters fail on saturation)"

# the README's test command
test: model-test check-cases fourstate fourstate-fault memory-watch memory-watch-fault counters-saturation \
    counters-saturation-fault
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# sign-off's early checks on the placed database
early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.odb --out $(SIGNOFF_OUT)/early

# what CI runs on the physical side
ci-flow: place check-flow check-floorplan check-faults early

# targets that signoff does not measure, on a final layout: $(1) the folder of final.odb and final_SS.spef,
# $(2) the checks folder
CHECKS_BUILD ?= build/checks
target_check = CHECK_DB=$(1)/final.odb CHECK_SPEF=$(1)/final_SS.spef CHECK_SYNTH=$(FLOW_BUILD)/synth.v \
    openroad -no_init -no_splash -exit scripts/check_targets.tcl

define target_check_recipe
	@mkdir -p $(2)/targets
	CHECK_OUT=$(2)/targets $(call target_check,$(1)) 2>&1 | tee $(2)/targets/check.log | grep -E '^(PASS|FAIL|targets)'; \
	    exit $${PIPESTATUS[0]}
endef

# Each fault spoils one input and must fail its check.
define target_fault_recipe
	@for fault in slvt:'SLVT share' outline:'core ' insertion:'insertion delay of clk' bank:'bank access: worst'; do \
	    name=$${fault%%:*}; line=$${fault#*:}; out=$(2)/targets_$$name; mkdir -p $$out; \
	    if CHECK_FAULT=$$name CHECK_OUT=$$out $(call target_check,$(1)) > $$out/check.log 2>&1; then \
	        echo "check-targets-fault $$name: FAIL (passed)"; exit 1; fi; \
	    grep -q "^FAIL: $$line" $$out/check.log || { echo "check-targets-fault $$name: FAIL (no failing '$$line' line)"; exit 1; }; \
	    echo "check-targets-fault $$name: PASS (caught)"; \
	done
endef

check-targets: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/final_ss_summary.txt
	$(call target_check_recipe,$(FLOW_BUILD),$(CHECKS_BUILD))

check-targets-fault: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/final_ss_summary.txt
	$(call target_fault_recipe,$(FLOW_BUILD),$(CHECKS_BUILD))

# Whole sign-off from the committed files: the flow's layout, the hold ECO on it (the hand-off), signoff of
# both and the project's own checks on each. Outside CI. Each detailed route (22 to 28 GB) runs beside own
# checks only, and the two signoff runs (27 GB each) follow one another.
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

signoff: final built-views
	status=0; \
	$(MAKE) -k -j2 eco-built-views checks-flow || status=1; \
	$(MAKE) -k -j2 signoff-run-flow eco-checks || status=1; \
	$(MAKE) -k eco-signoff || status=1; \
	exit $$status

# the flow's layout: signoff and the own checks
signoff-flow: signoff-run-flow checks-flow

signoff-run-flow: final built-views
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full

checks-flow: final built-views
	status=0; \
	$(MAKE) -k check-targets check-targets-fault fourstate fourstate-fault || status=1; \
	$(MAKE) -k bank-table bank-table-fault views-fault view-hold-check view-hold-check-fault || status=1; \
	SCAN_DB=$(FLOW_BUILD)/final.odb $(MAKE) -k scan-shift scan-shift-fault || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/eco build/signoff build/checks build/saturation
