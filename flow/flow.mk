# Flow of rigaudon_vre from synthesis to final views (included by the top Makefile, or make -f flow/flow.mk)

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
FLOW_VT      ?= RVT
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_BUILD FLOW_VT FLOW_HOME FLOW_THREADS

FLOW_SCRIPTS  := flow/scripts
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_RTL      := $(sort $(wildcard rtl/*.sv))
FLOW_SDC      := constraints/func.sdc constraints/shift.sdc
FLOW_ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/rigaudon_vre

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) NUM_CORES=$(FLOW_THREADS) ASAP7_USE_VT="$(FLOW_VT)" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stages follow the content of their sources, not their dates. Each source has a checksum file that is
# rewritten only when the source changes.
sum = $(patsubst %,$(FLOW_BUILD)/sums/%.sha,$(1))

$(FLOW_BUILD)/sums/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# One openroad session a stage, timed into logs/times.txt.
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(call sum,$(FLOW_SCRIPTS)/$(2).tcl $(FLOW_SCRIPTS)/settings.tcl) $(3)
	@mkdir -p $(FLOW_BUILD)/logs
	/usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "$(1) %e s %M kB" \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/$(2).tcl \
	    > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: synth synth-stat floorplan place check-floorplan check-flow check-faults cts route eco final

synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.v: $(call sum,$(FLOW_RTL) flow/config.mk constraints/func.sdc)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(FLOW_ORFS) clean_synth > /dev/null
	/usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "1_synth %e s %M kB" \
	    $(FLOW_ORFS) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(FLOW_BUILD)/orfs/reports/asap7/rigaudon_vre/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/base/1_2_yosys.v $@

# cell count by module, from a separate hierarchical run
synth-stat: $(FLOW_BUILD)/reports/synth_stat_hier.txt

$(FLOW_BUILD)/reports/synth_stat_hier.txt: $(call sum,$(FLOW_RTL) flow/config.mk constraints/func.sdc)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(FLOW_ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 clean_synth > /dev/null
	$(FLOW_ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 do-yosys-canonicalize do-yosys \
	    > $(FLOW_BUILD)/logs/1_synth_hier.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/1_synth_hier.log; exit 1; }
	cp $(FLOW_BUILD)/orfs/reports/asap7/rigaudon_vre/hier/synth_stat.txt $@
	awk '/^=== /{name=$$2; sub(/\$$.*/, "", name)} / cells$$/{if (name != "") {cells[name] += $$1; \
	    count[name]++; name = ""}} END{for (n in cells) printf "%-20s %4d instances %7d cells\n", n, count[n], cells[n]}' \
	    $@ | sort -k4 -n -r > $(FLOW_BUILD)/reports/synth_cells_by_module.txt

$(eval $(call flow_stage,2_1_floorplan,floorplan,$(FLOW_BUILD)/synth.v))
$(eval $(call flow_stage,2_2_macro_place,macro_place,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call flow_stage,2_3_pins,pins,$(FLOW_BUILD)/2_2_macro_place.odb))
$(eval $(call flow_stage,2_4_pdn,pdn,$(FLOW_BUILD)/2_3_pins.odb))
$(eval $(call flow_stage,2_5_taps,taps,$(FLOW_BUILD)/2_4_pdn.odb))
$(eval $(call flow_stage,3_1_scan_swap,scan_swap,$(FLOW_BUILD)/2_5_taps.odb))
$(eval $(call flow_stage,3_2_global_place,global_place,$(FLOW_BUILD)/3_1_scan_swap.odb $(call sum,constraints/func.sdc)))
$(eval $(call flow_stage,3_3_scan_stitch,scan_stitch,$(FLOW_BUILD)/3_2_global_place.odb))
$(eval $(call flow_stage,placed,detail_place,$(FLOW_BUILD)/3_3_scan_stitch.odb))

floorplan: $(FLOW_BUILD)/2_5_taps.odb

place: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/reports/placed_summary.txt

$(FLOW_BUILD)/reports/placed_summary.txt: $(call sum,$(FLOW_SCRIPTS)/report_timing.tcl constraints/func.sdc) $(FLOW_BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER \
	/usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "report_timing %e s %M kB" \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/report_timing.tcl \
	    > $(FLOW_BUILD)/logs/report_timing.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/report_timing.log; exit 1; }

# checks on the placed database
check-floorplan: $(FLOW_BUILD)/placed.odb
	CHECK_DB=$(FLOW_BUILD)/placed.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-flow: $(FLOW_BUILD)/placed.odb $(FLOW_SDC)
	CHECK_DB=$(FLOW_BUILD)/placed.odb CHECK_MODE=func openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/check_flow.tcl
	CHECK_DB=$(FLOW_BUILD)/placed.odb CHECK_MODE=shift openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/check_flow.tcl

# Each check must fail on a database or constraint spoilt on purpose.
check-faults: $(FLOW_BUILD)/placed.odb
	@mkdir -p $(FLOW_BUILD)/faults
	openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/faults.tcl > $(FLOW_BUILD)/faults/faults.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/faults/faults.log; exit 1; }
	xargs -P $(FLOW_THREADS) -n 1 $(FLOW_SCRIPTS)/fault_check.sh < $(FLOW_BUILD)/faults/list.txt

# clock tree, routing and final views
$(eval $(call flow_stage,4_1_clock_tree,cts,$(FLOW_BUILD)/placed.odb $(call sum,constraints/func.sdc)))
$(eval $(call flow_stage,cts,hold,$(FLOW_BUILD)/4_1_clock_tree.odb $(call sum,constraints/func.sdc)))
$(eval $(call flow_stage,5_1_global_route,groute,$(FLOW_BUILD)/cts.odb $(call sum,constraints/func.sdc)))
$(eval $(call flow_stage,5_2_global_route_hold,groute_hold,$(FLOW_BUILD)/5_1_global_route.odb $(call sum,constraints/func.sdc)))
$(eval $(call flow_stage,routed,route,$(FLOW_BUILD)/5_2_global_route_hold.odb))

# timing ECO on the routed database, one corner a session on a SPEF written by a session of its own
ECO_SCRIPTS := $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/settings.tcl
define eco_spef
$(FLOW_BUILD)/$(1).spef: $(call sum,$(FLOW_SCRIPTS)/eco_extract.tcl $(ECO_SCRIPTS)) $(FLOW_BUILD)/$(1).odb
	@mkdir -p $(FLOW_BUILD)/logs
	ECO_STAGE=$(1) /usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "$(1)_spef %e s %M kB" \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_SCRIPTS)/eco_extract.tcl \
	    > $(FLOW_BUILD)/logs/$(1)_spef.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1)_spef.log; exit 1; }
endef
$(foreach stage,routed eco_ss eco_final,$(eval $(call eco_spef,$(stage))))
$(eval $(call flow_stage,eco_ss,eco,$(FLOW_BUILD)/routed.odb $(FLOW_BUILD)/routed.spef $(call sum,constraints/func.sdc $(FLOW_SCRIPTS)/eco_procs.tcl)))
$(eval $(call flow_stage,eco_final,eco_hold,$(FLOW_BUILD)/eco_ss.odb $(FLOW_BUILD)/eco_ss.spef $(call sum,constraints/func.sdc $(FLOW_SCRIPTS)/eco_procs.tcl)))
$(FLOW_BUILD)/reports/eco_final_%.txt: $(call sum,$(FLOW_SCRIPTS)/eco_timing.tcl $(ECO_SCRIPTS) constraints/func.sdc) \
    $(FLOW_BUILD)/eco_final.odb $(FLOW_BUILD)/eco_final.spef
	ECO_STAGE=eco_final FLOW_CORNER=$* /usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "eco_final_$* %e s %M kB" \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_SCRIPTS)/eco_timing.tcl \
	    > $(FLOW_BUILD)/logs/eco_final_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/eco_final_$*.log; exit 1; }

$(eval $(call flow_stage,final,fill,$(FLOW_BUILD)/eco_final.odb))

cts: $(FLOW_BUILD)/cts.odb

route: $(FLOW_BUILD)/routed.odb

eco: $(FLOW_BUILD)/eco_final.odb $(FLOW_BUILD)/reports/eco_final_ss.txt $(FLOW_BUILD)/reports/eco_final_ff.txt

final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/final_ss_summary.txt $(FLOW_BUILD)/reports/final_ff_summary.txt

$(FLOW_BUILD)/final.gds: $(call sum,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/settings.tcl) $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER \
	/usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "final_views %e s %M kB" \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/final.tcl \
	    > $(FLOW_BUILD)/logs/final_views.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/final_views.log; exit 1; }

# one session a corner
$(FLOW_BUILD)/reports/final_%_summary.txt: $(call sum,$(FLOW_SCRIPTS)/final_timing.tcl $(FLOW_SCRIPTS)/settings.tcl \
    constraints/func.sdc) $(FLOW_BUILD)/final.odb
	FLOW_CORNER=$* /usr/bin/time -a -o $(FLOW_BUILD)/logs/times.txt -f "final_$* %e s %M kB" \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/final_timing.tcl \
	    > $(FLOW_BUILD)/logs/final_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/final_$*.log; exit 1; }
