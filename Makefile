# Rigaudon-VRE: simulation, flow and sign-off entry points

SIGNOFF_CONFIG := signoff/rigaudon_vre.toml
SIGNOFF_OUT    ?= build/signoff

.PHONY: all test model-test cases bench mutants early ci-flow signoff clean

all: place

include flow/flow.mk
include scripts/checks.mk

# reference model and vectors
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

# the README's test command
test: model-test check-cases fourstate fourstate-fault
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# sign-off's early checks on the placed database
early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.odb --out $(SIGNOFF_OUT)/early

# what CI runs on the physical side
ci-flow: place check-flow check-floorplan check-faults early

clean:
	rm -rf build/flow build/signoff
