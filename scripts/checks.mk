# Four-state reset and scan shift simulations (included by the top Makefile, or make -f scripts/checks.mk)

.PHONY: fourstate fourstate-fault scan-shift scan-shift-fault memory-watch memory-watch-fault

fourstate:
	tests/fourstate/run.sh

# Without a reset the control outputs must be reported unknown.
fourstate-fault:
	@if tests/fourstate/run.sh --no-reset; then \
	    echo "fourstate-fault: FAIL (the run without reset passed)"; exit 1; fi
	@grep -q '^fourstate: load_ready wrong in .* first x' $${CHECKS_BUILD:-build/checks}/fourstate/no_reset/run.log \
	    || { echo "fourstate-fault: FAIL (the run without reset did not report an unknown load_ready)"; exit 1; }
	@echo "fourstate-fault: PASS (the run without reset reports unknown control outputs)"

scan-shift:
	tests/scan/run.sh

# A chain 0 one flop longer than traced must fail on chain 0 alone.
scan-shift-fault:
	@if tests/scan/run.sh --wrong-length; then \
	    echo "scan-shift-fault: FAIL (a wrong chain length passed)"; exit 1; fi
	@grep -q '^scan chain 0: FAIL' $${CHECKS_BUILD:-build/checks}/scan/wrong_length/shift.log \
	    && [ "$$(grep -c '^scan chain [1-7]: PASS' $${CHECKS_BUILD:-build/checks}/scan/wrong_length/shift.log)" -eq 7 ] \
	    || { echo "scan-shift-fault: FAIL (chain 0 alone was expected to fail)"; exit 1; }
	@echo "scan-shift-fault: PASS (the wrong length of chain 0 is caught)"

# Bench runs with the memory watch bound into both lanes: bank and brick table activity, bank access timing
memory-watch:
	tb/memory_watch.sh

# Read data one cycle late must fail every run.
memory-watch-fault:
	@if tb/memory_watch.sh --delayed-read > $${MEMORY_WATCH_BUILD:-build/checks/memory_watch}.fault.log 2>&1; then \
	    echo "memory-watch-fault: FAIL (late read data passed)"; exit 1; fi
	@[ "$$(grep -c '^memory watch .*: FAIL' $${MEMORY_WATCH_BUILD:-build/checks/memory_watch}.fault.log)" -eq 4 ] \
	    || { echo "memory-watch-fault: FAIL (not every run failed)"; exit 1; }
	@echo "memory-watch-fault: PASS (late read data fails every run)"
