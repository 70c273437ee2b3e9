# Hand-off views, bank table and integration figures from a finished layout (included by the top Makefile)

FLOW_BUILD    ?= build/flow
HANDOFF_BUILD ?= build/handoff
HANDOFF_RUN   ?= $(FLOW_BUILD)
BANK_DOC      ?= doc/bank_table.rst
export FLOW_BUILD HANDOFF_BUILD

HANDOFF_VIEWS   := $(HANDOFF_BUILD)/views
HANDOFF_LAYOUT  := $(HANDOFF_BUILD)/layout.sha
HANDOFF_SESSION := openroad -no_init -no_splash -threads 1 -exit

.PHONY: views built-views views-fault view-hold-check view-hold-check-fault view-compare bank-table bank-doc bank-table-fault bank-picture handoff-figures handoff-always

# These rules read the layout and never build it (make final first). They rerun when its content changes.
$(HANDOFF_LAYOUT): handoff-always
	@mkdir -p $(@D)
	@(cd $(FLOW_BUILD) && sha256sum final.odb final_SS.spef final_FF.spef synth.v) > $@.new \
	    || { rm -f $@.new; echo "handoff: $(FLOW_BUILD) lacks final.odb, final_SS.spef, final_FF.spef or synth.v"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff-always:

# one openroad session, logged into logs/NAME.log
define handoff_session
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(1) $(HANDOFF_SESSION) $(2) > $(HANDOFF_BUILD)/logs/$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_BUILD)/logs/$(3).log; exit 1; }
endef

# views
HANDOFF_SOURCES := scripts/views.tcl flow/scripts/settings.tcl $(HANDOFF_LAYOUT)

HANDOFF_VIEW_FILES := $(addprefix $(HANDOFF_VIEWS)/rigaudon_vre,.lef _ss.lib _ff.lib _func.sdc _shift.sdc)

# make views refreshes the committed copies. Sign-off builds the views alone and compares.
views: views/rigaudon_vre.lef views/rigaudon_vre_ss.lib views/rigaudon_vre_ff.lib $(HANDOFF_VIEW_FILES)

built-views: $(HANDOFF_VIEW_FILES)

$(HANDOFF_VIEWS)/rigaudon_vre.lef: $(HANDOFF_SOURCES)
	$(call handoff_session,HANDOFF_VIEW=lef,scripts/views.tcl,views_lef)

$(HANDOFF_VIEWS)/rigaudon_vre_%.lib: $(HANDOFF_SOURCES) constraints/func.sdc
	$(call handoff_session,HANDOFF_VIEW=$*,scripts/views.tcl,views_$*)

$(HANDOFF_VIEWS)/rigaudon_vre_%.sdc: $(HANDOFF_SOURCES) constraints/%.sdc
	$(call handoff_session,HANDOFF_VIEW=$*,scripts/views.tcl,views_$*)

# Make would delete these as intermediate files, but signoff's rebuilt check compares them with the
# committed copies.
.SECONDARY: $(HANDOFF_VIEWS)/rigaudon_vre.lef $(HANDOFF_VIEWS)/rigaudon_vre_ss.lib $(HANDOFF_VIEWS)/rigaudon_vre_ff.lib

# committed copies
views/%: $(HANDOFF_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# A model made with the SoC's driver still on clk, or from constraints without the driver line, must be
# refused.
views-fault: $(HANDOFF_LAYOUT)
	@out=$(HANDOFF_BUILD)/views_fault; rm -rf $$out; \
	for fault in clock_driver:'leave clk undriven' driver_line:'has 0 driving-cell lines'; do \
	    name=$${fault%%:*}; line=$${fault#*:}; mkdir -p $$out/$$name; \
	    if HANDOFF_BUILD=$$out/$$name HANDOFF_VIEW=ss HANDOFF_FAULT=$$name $(HANDOFF_SESSION) scripts/views.tcl \
	        > $$out/$$name/session.log 2>&1; then echo "views-fault $$name: FAIL (a model was written)"; exit 1; fi; \
	    grep -q "$$line" $$out/$$name/session.log \
	        || { echo "views-fault $$name: FAIL (refused for another reason)"; tail -5 $$out/$$name/session.log; exit 1; }; \
	    echo "views-fault $$name: PASS (caught)"; \
	done

# The FF view must be safe for hold against the routed timing; the model as write_timing_model gives it
# (raw_ff.lib, kept beside the built views) must fail the same check.
view-hold-check: $(HANDOFF_VIEWS)/rigaudon_vre_ff.lib
	$(call handoff_session,,scripts/view_hold_check.tcl,view_hold_check)
	@grep -E '^(PASS|FAIL)' $(HANDOFF_BUILD)/logs/view_hold_check.log | tail -1

view-hold-check-fault: $(HANDOFF_VIEWS)/rigaudon_vre_ff.lib
	@mkdir -p $(HANDOFF_BUILD)/logs
	@if HANDOFF_CHECK_VIEW=$(HANDOFF_BUILD)/raw_ff.lib $(HANDOFF_SESSION) scripts/view_hold_check.tcl \
	    > $(HANDOFF_BUILD)/logs/view_hold_check_fault.log 2>&1; then \
	    echo "view-hold-check-fault: FAIL (the raw model passed)"; exit 1; fi
	@grep -q '^FAIL: optimistic arc' $(HANDOFF_BUILD)/logs/view_hold_check_fault.log \
	    || { echo "view-hold-check-fault: FAIL (refused for another reason)"; tail -5 $(HANDOFF_BUILD)/logs/view_hold_check_fault.log; exit 1; }
	@echo "view-hold-check-fault: PASS (the raw model's optimistic arcs are caught)"

# model arcs beside the block's own routed timing
view-compare: $(HANDOFF_BUILD)/compare_ss.txt $(HANDOFF_BUILD)/compare_ff.txt
	@cat $^

$(HANDOFF_BUILD)/compare_%.txt: scripts/view_compare.tcl $(HANDOFF_VIEWS)/rigaudon_vre_%.lib
	$(call handoff_session,HANDOFF_CORNER=$*,scripts/view_compare.tcl,compare_$*)

# bank placement and access slack
BANK_OUT := $(HANDOFF_BUILD)/bank

# The table is written into the build folder, so a release run leaves the checkout as it was. make bank-doc
# refreshes the committed copy.
bank-table: $(BANK_OUT)/timing_SS.txt $(BANK_OUT)/timing_FF.txt
	python3 scripts/bank_table.py $(BANK_OUT) $(HANDOFF_BUILD)/bank_table.rst --run "$(HANDOFF_RUN)"

bank-doc: bank-table
	cp $(HANDOFF_BUILD)/bank_table.rst $(BANK_DOC)

$(BANK_OUT)/timing_%.txt: scripts/bank_table.tcl flow/scripts/settings.tcl constraints/func.sdc $(HANDOFF_LAYOUT)
	$(call handoff_session,BANK_CORNER=$*,scripts/bank_table.tcl,bank_$*)

# Each fault spoils one input and must fail the table with its own message.
bank-table-fault: $(BANK_OUT)/timing_SS.txt $(BANK_OUT)/timing_FF.txt
	@out=$(HANDOFF_BUILD)/bank_fault; rm -rf $$out; mkdir -p $$out/uncertainty $$out/bank $$out/section; \
	if HANDOFF_BUILD=$$out/uncertainty BANK_CORNER=SS BANK_FAULT=uncertainty $(HANDOFF_SESSION) scripts/bank_table.tcl \
	    > $$out/uncertainty/session.log 2>&1 && cp $(BANK_OUT)/timing_FF.txt $$out/uncertainty/bank/ \
	    && python3 scripts/bank_table.py $$out/uncertainty/bank $$out/uncertainty/table.rst --run fault \
	    > $$out/uncertainty/table.log 2>&1; then echo "bank-table-fault uncertainty: FAIL (passed)"; exit 1; fi; \
	grep -q '^bank table: FAIL (.*setup at SS' $$out/uncertainty/table.log \
	    || { echo "bank-table-fault uncertainty: FAIL (no setup miss at SS reported)"; exit 1; }; \
	echo "bank-table-fault uncertainty: PASS (caught)"; \
	if HANDOFF_BUILD=$$out/bank BANK_CORNER=SS BANK_FAULT=bank $(HANDOFF_SESSION) scripts/bank_table.tcl \
	    > $$out/bank/session.log 2>&1; then echo "bank-table-fault bank: FAIL (passed)"; exit 1; fi; \
	grep -q 'u_lane1.u_bank8.u_ram not found' $$out/bank/session.log \
	    || { echo "bank-table-fault bank: FAIL (no missing bank reported)"; exit 1; }; \
	echo "bank-table-fault bank: PASS (caught)"; \
	cp $(BANK_OUT)/placement.txt $(BANK_OUT)/timing_SS.txt $$out/section/; \
	grep -v '^section' $(BANK_OUT)/timing_FF.txt > $$out/section/timing_FF.txt; \
	if python3 scripts/bank_table.py $$out/section $$out/section/table.rst --run fault > $$out/section/table.log 2>&1; then \
	    echo "bank-table-fault section: FAIL (passed)"; exit 1; fi; \
	grep -q "has no section 'section timing FF min'" $$out/section/table.log \
	    || { echo "bank-table-fault section: FAIL (no missing section reported)"; exit 1; }; \
	echo "bank-table-fault section: PASS (caught)"

bank-picture: doc/bank_placement.png

doc/bank_placement.png: scripts/bank_picture.tcl $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_BUILD)/logs
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER timeout 600 \
	    openroad -no_init -no_splash -threads 1 -gui scripts/bank_picture.tcl > $(HANDOFF_BUILD)/logs/bank_picture.log 2>&1 \
	    || { tail -20 $(HANDOFF_BUILD)/logs/bank_picture.log; exit 1; }

# clock, pin, port register and supply figures of the integration notes, one corner a session
handoff-figures: $(HANDOFF_BUILD)/figures_ss.txt $(HANDOFF_BUILD)/figures_ff.txt
	@cat $^

$(HANDOFF_BUILD)/figures_%.txt: scripts/handoff_figures.tcl flow/scripts/settings.tcl constraints/func.sdc $(HANDOFF_LAYOUT)
	$(call handoff_session,HANDOFF_CORNER=$*,scripts/handoff_figures.tcl,figures_$*)
