# Hold ECO on the flow's final database, in a build folder of its own; its layout is the hand-off
# (included by the top Makefile after flow/flow.mk)
#
# start.odb is a copy of the flow's final.odb. The ECO's scripts run with FLOW_BUILD set to ECO_BUILD, so
# that the flow's final-view and timing scripts serve its final.odb unchanged.

ECO_BUILD ?= build/eco
ECO_DIR   := flow/eco
ECO_SHARED := $(ECO_DIR)/eco_settings.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/settings.tcl
ECO_CORNERS := ff tt ss
ECO_MODES   := func shift

.PHONY: hold-eco eco-timing

# one openroad session: $(1) log name, $(2) script, $(3) environment, $(4) threads
define eco_session
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_BUILD=$(ECO_BUILD) $(3) /usr/bin/time -a -o $(ECO_BUILD)/logs/times.txt -f "$(1) %e s %M kB" \
	    openroad -no_init -no_splash -threads $(4) -exit $(2) \
	    > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

# The rules below are left out in a sub-make whose FLOW_BUILD is the ECO's folder (the hand-off rules), where
# they would clash with the flow's own rules for that folder.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))

$(ECO_BUILD)/start.odb: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# the synthesized netlist beside the ECO's layout, which the hand-off rules read with it
$(ECO_BUILD)/synth.v: $(FLOW_BUILD)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/%.spef: $(call sum,$(FLOW_SCRIPTS)/eco_extract.tcl $(ECO_SHARED)) $(ECO_BUILD)/%.odb
	$(call eco_session,$*_spef,$(FLOW_SCRIPTS)/eco_extract.tcl,ECO_STAGE=$*,1)

$(ECO_BUILD)/cells.odb: $(call sum,$(ECO_DIR)/hold_cells.tcl $(ECO_SHARED) constraints/func.sdc) \
    $(ECO_BUILD)/start.odb $(ECO_BUILD)/start.spef
	$(call eco_session,cells,$(ECO_DIR)/hold_cells.tcl,FLOW_CORNER=FF,$(FLOW_THREADS))

$(ECO_BUILD)/final.odb: $(call sum,$(ECO_DIR)/route.tcl $(ECO_SHARED) constraints/func.sdc) \
    $(ECO_BUILD)/cells.odb $(ECO_BUILD)/start.spef
	$(call eco_session,route,$(ECO_DIR)/route.tcl,FLOW_CORNER=SS,$(FLOW_THREADS))

# Slack before and after the ECO, one corner and one mode a session: timing_STAGE_MODE_CORNER.txt
define eco_timing_rule
$(ECO_BUILD)/reports/timing_$(1)_$(2)_$(3).txt: $(call sum,$(ECO_DIR)/timing.tcl $(ECO_SHARED) constraints/$(2).sdc) \
    $(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1).spef
	$$(call eco_session,timing_$(1)_$(2)_$(3),$(ECO_DIR)/timing.tcl,ECO_STAGE=$(1) ECO_MODE=$(2) FLOW_CORNER=$(3),1)
endef
$(foreach stage,start final,$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
    $(eval $(call eco_timing_rule,$(stage),$(mode),$(corner))))))
ECO_TIMING := $(foreach stage,start final,$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
    $(ECO_BUILD)/reports/timing_$(stage)_$(mode)_$(corner).txt)))

eco-timing: $(ECO_TIMING)
	@python3 $(ECO_DIR)/eco_table.py $(ECO_BUILD)/reports

# final views and the SS and FF summaries by the flow's scripts
$(ECO_BUILD)/final.gds: $(call sum,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/settings.tcl) $(ECO_BUILD)/final.odb
	$(call eco_session,final_views,$(FLOW_SCRIPTS)/final.tcl,QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER,$(FLOW_THREADS))

$(ECO_BUILD)/reports/final_%_summary.txt: $(call sum,$(FLOW_SCRIPTS)/final_timing.tcl $(FLOW_SCRIPTS)/settings.tcl \
    constraints/func.sdc) $(ECO_BUILD)/final.odb
	$(call eco_session,final_$*,$(FLOW_SCRIPTS)/final_timing.tcl,FLOW_CORNER=$*,$(FLOW_THREADS))

# the ECO's cells at the macro that most of them drive
$(ECO_BUILD)/reports/eco_final.png: $(call sum,$(ECO_DIR)/picture.tcl $(ECO_SHARED)) $(ECO_BUILD)/final.odb
	$(call eco_session,picture,-gui $(ECO_DIR)/picture.tcl,QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER,1)
	@test -f $@ || { tail -3 $(ECO_BUILD)/logs/picture.log; echo "eco picture: FAIL (no $@; a GUI session exits 0 on errors)"; exit 1; }

hold-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final_ss_summary.txt $(ECO_BUILD)/reports/final_ff_summary.txt \
    $(ECO_BUILD)/reports/eco_final.png $(ECO_BUILD)/synth.v
	$(MAKE) --no-print-directory -j4 eco-timing

endif

# Hand-off views, own checks and sign-off of the ECO's layout. The hand-off rules read FLOW_BUILD and
# HANDOFF_BUILD only, so a sub-make with the ECO's folders builds its views without touching the flow's.
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_SIGNOFF_CONFIG := signoff/rigaudon_vre-eco.toml
ECO_VIEWS_DIR := views
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) HANDOFF_BUILD=$(ECO_HANDOFF) \
    HANDOFF_RUN="R12 (hold ECO)" BANK_DOC=doc/bank_table.rst

.PHONY: eco-built-views eco-views eco-check-targets eco-check-targets-fault eco-checks eco-signoff

eco-built-views: hold-eco
	$(ECO_HANDOFF_MAKE) built-views

# committed copies of the hand-off views
eco-views: eco-built-views
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(addprefix $(ECO_HANDOFF)/views/rigaudon_vre,.lef _ss.lib _ff.lib) $(ECO_VIEWS_DIR)/

eco-check-targets: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final_ss_summary.txt
	$(call target_check_recipe,$(ECO_BUILD),$(CHECKS_BUILD)/eco)

eco-check-targets-fault: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final_ss_summary.txt
	$(call target_fault_recipe,$(ECO_BUILD),$(CHECKS_BUILD)/eco)

# the project's own checks on the ECO's layout
eco-checks: eco-built-views
	status=0; \
	$(MAKE) -k eco-check-targets eco-check-targets-fault || status=1; \
	$(ECO_HANDOFF_MAKE) -k bank-table bank-table-fault views-fault view-hold-check view-hold-check-fault || status=1; \
	SCAN_DB=$(ECO_BUILD)/final.odb CHECKS_BUILD=$(CHECKS_BUILD)/eco $(MAKE) -k scan-shift scan-shift-fault || status=1; \
	exit $$status

# sign-off of the hand-off alone, on layouts already built
eco-signoff: eco-built-views
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco
