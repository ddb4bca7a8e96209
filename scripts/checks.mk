# Project checks beyond the sign-off command

BUILD ?= build/ackgen
CHECK_WORK ?= $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= sim/fakeram7_128x64.sv sim/fakeram7_256x34.sv
RESET_SIMULATE ?= $(SCAN_SIMULATE)
RESET_RTL ?= $(RTL)

FLOORPLAN_DESIGN ?= $(BUILD)/global.odb
FLOORPLAN_BUMPS ?= $(firstword $(wildcard signoff/bumps.toml) $(BUILD)/power_sources.toml)
FLOORPLAN_SCAN_ORDER ?= $(BUILD)/scan_order.txt
FLOORPLAN_FLOW_FILES ?= $(wildcard flow/*.tcl)
CLOCK_STAGE ?= final
FINAL_NETLIST ?= $(BUILD)/final.v
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
SRAM_POWER_TABLE ?= $(SIGNOFF_RUN)/power/instances.tsv
IR_MAPS ?= $(BUILD)/ir_maps
IR_DEF ?= $(BUILD)/final.def
HOT_SPOTS ?= $(BUILD)/hot_spots
HOT_SPOTS_CELLS ?= $(HOT_SPOTS)/cells.tsv
HOT_SPOTS_RUN ?= build/signoff/$(notdir $(BUILD))
HOT_SPOTS_LABEL ?= virus run $(HOT_SPOTS_RUN) on $(BUILD)
MONITOR_POWER_TABLE ?= $(SIGNOFF_RUN)/power/instances.tsv
BEFORE ?= build/signoff/$(LEVEL)_plain
AFTER ?= $(SIGNOFF_RUN)
BEFORE_LABEL ?= $(BEFORE)
AFTER_LABEL ?= $(AFTER)
IR_COMPARE ?= build/ir_compare
IR_SCALE_MV ?=

.PHONY: checks check-floorplan check-clock check-vt check-reset check-sram-power ir-maps check-cases
.PHONY: hot-spots-cells hot-spots check-monitor-ring ir-compare
checks: check-floorplan check-clock check-vt check-reset check-sram-power check-monitor-ring

# floorplan_check <design> <bumps> <scan order> <flow scripts>
floorplan_check = CHECK_DESIGN=$(1) CHECK_BUMPS=$(2) CHECK_SCAN_ORDER=$(3) CHECK_FLOW_FILES="$(4)" \
    $(LAYOUT) scripts/check_floorplan.tcl

# A run that prints no check line at all could not read its inputs.
check-floorplan:
	@mkdir -p $(CHECK_WORK)
	@$(call floorplan_check,$(FLOORPLAN_DESIGN),$(FLOORPLAN_BUMPS),$(FLOORPLAN_SCAN_ORDER),$(FLOORPLAN_FLOW_FILES)) \
	    > $(CHECK_WORK)/floorplan.log 2>&1; status=$$?; \
	grep -E "^(check |  )" $(CHECK_WORK)/floorplan.log || echo "check floorplan: FAIL cannot run, see $(CHECK_WORK)/floorplan.log"; \
	exit $$status

check-clock:
	@mkdir -p $(CHECK_WORK)
	@CLOCK_STAGE=$(CLOCK_STAGE) $(LAYOUT) flow/clock_report.tcl > $(CHECK_WORK)/clock.log 2>&1; \
	python3 scripts/check_clock.py $(CHECK_WORK)/clock.log --status $$?

check-vt:
	@python3 scripts/check_vt.py $(FINAL_NETLIST)

# reset_check <name> <work folder> <design files>
define reset_check
	@python3 scripts/check_reset.py $(1) $(3) $(MACRO_MODELS) --simulate "$(RESET_SIMULATE)" \
	    --cells $(CELL_MODELS) --work $(2)
endef

check-reset:
	$(call reset_check,reset-rtl,$(CHECK_WORK)/reset_rtl,$(RESET_RTL))
	$(call reset_check,reset-netlist,$(CHECK_WORK)/reset_netlist,$(FINAL_NETLIST))

check-sram-power:
	@python3 scripts/check_sram_power.py $(SRAM_POWER_TABLE) --config signoff/$(LEVEL).toml --limit-mw $(SRAM_POWER_MW)

# Sign-off judges the drop itself, so the maps only report the worst point of each rail.
ir_maps = QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/ir_maps.py $(1) $(2) --def $(3) --bumps $(4)

ir-maps:
	@$(call ir_maps,$(SIGNOFF_RUN),$(IR_MAPS),$(IR_DEF),$(FLOORPLAN_BUMPS))

# Cell table of the final layout: place, kind and unit of each instance
# It is written again only when it is older than the final database or its script.
cell_table = mkdir -p $(HOT_SPOTS); \
    if [ ! $(HOT_SPOTS_CELLS) -nt $(BUILD)/final.odb ] || [ ! $(HOT_SPOTS_CELLS) -nt scripts/hot_spots.tcl ]; then \
        rm -f $(HOT_SPOTS_CELLS); \
        HOT_SPOTS_CELLS=$(HOT_SPOTS_CELLS).new $(LAYOUT) scripts/hot_spots.tcl > $(HOT_SPOTS)/cells.log 2>&1 \
            && mv $(HOT_SPOTS_CELLS).new $(HOT_SPOTS_CELLS); \
        grep "^hot-spots:" $(HOT_SPOTS)/cells.log; \
        [ -f $(HOT_SPOTS_CELLS) ] || { echo "hot-spots: cannot run, see $(HOT_SPOTS)/cells.log"; false; }; \
    fi

hot-spots-cells:
	@$(cell_table)

# Power density by tile, the ten hottest tiles and the worst drop point of each rail, for one layout's run
# (GRID=plain for the plain grid's)
hot_spots = QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/hot_spots.py $(1) $(2) --cells $(3) --def $(4) --bumps $(5)

hot-spots: hot-spots-cells
	@$(call hot_spots,$(HOT_SPOTS_RUN),$(HOT_SPOTS),$(HOT_SPOTS_CELLS),$(IR_DEF),$(FLOORPLAN_BUMPS)) \
	    --label "$(HOT_SPOTS_LABEL)"

# The monitor must sit among the hottest logic: the ring of 12 um around its keep-out must be at least as
# dense as nine in ten of the same rings around any other place in the core.
monitor_ring = python3 scripts/check_monitor_ring.py $(1) --cells $(2) --def $(3)

check-monitor-ring:
	@$(cell_table) || { echo "check monitor-ring: FAIL cannot run"; exit 1; }
	@$(call monitor_ring,$(MONITOR_POWER_TABLE),$(HOT_SPOTS_CELLS),$(IR_DEF))

# Drop maps of two sign-off runs on one colour scale, with the change between them, such as
# make ir-compare BEFORE=build/signoff/ackgen_plain AFTER=build/signoff/ackgen
ir-compare:
	@$(call ir_maps,$(AFTER),$(IR_COMPARE),$(IR_DEF),$(FLOORPLAN_BUMPS)) --before $(BEFORE) \
	    --label "$(AFTER_LABEL)" --before-label "$(BEFORE_LABEL)" $(if $(IR_SCALE_MV),--scale-mv $(IR_SCALE_MV))

# Bad inputs
# A case names the checks that must fail and those that must pass. A case that names none must exit 0.
# expect <case> <command> <failing checks> <passing checks>
CASES := tests/cases
CASE_WORK ?= $(CHECK_WORK)/cases

define expect
	@mkdir -p $(CASE_WORK)
	@$(2) > $(CASE_WORK)/$(1).log 2>&1; status=$$?; result=pass; \
	for name in $(3); do grep -Eq "^(check $$name: FAIL|$$name: .*cannot run)" $(CASE_WORK)/$(1).log || result=fail; done; \
	for name in $(4); do grep -q "^check $$name: PASS" $(CASE_WORK)/$(1).log || result=fail; done; \
	if [ -n "$(strip $(3))" ] && [ $$status -eq 0 ]; then result=fail; fi; \
	if [ -z "$(strip $(3))" ] && [ $$status -ne 0 ]; then result=fail; fi; \
	if [ $$result = pass ]; then echo "case $(1): as expected"; \
	else echo "case $(1): NOT as expected"; cat $(CASE_WORK)/$(1).log; exit 1; fi
endef

FLOORPLAN_CASE := $(CASES)/floorplan/bad
FLOORPLAN_CASE_FILES := $(addprefix $(FLOORPLAN_CASE)/,design.def bumps.toml scan_order.txt)
FLOORPLAN_CASE_RUN = $(call floorplan_check,$(word 1,$(FLOORPLAN_CASE_FILES)),$(word 2,$(FLOORPLAN_CASE_FILES)),$(strip \
    $(word 3,$(FLOORPLAN_CASE_FILES))),$(wildcard $(FLOORPLAN_CASE)/flow/*.tcl))
RESET_CASE_RUN = python3 scripts/check_reset.py reset-case $(CASES)/reset/unknown_output/ackgen.sv \
    --simulate "$(RESET_SIMULATE)" --cells $(CELL_MODELS) --work $(CASE_WORK)/reset
IR_CASE := $(CASES)/ir_maps
ir_case_run = $(call ir_maps,$(IR_CASE)/$(1),$(CASE_WORK)/ir_maps_$(1),$(IR_CASE)/layout.def,$(IR_CASE)/bumps.toml)
ir_compare_case_run = $(call ir_case_run,$(1)) --before $(IR_CASE)/$(2)
HOT_CASE := $(CASES)/hot_spots
hot_spots_case_run = $(call hot_spots,$(HOT_CASE)/$(1),$(CASE_WORK)/hot_spots_$(1),$(HOT_CASE)/cells.tsv,$(strip \
    $(HOT_CASE)/layout.def),$(HOT_CASE)/bumps.toml)
monitor_ring_case_run = $(call monitor_ring,$(CASES)/monitor_ring/$(1).tsv,$(HOT_CASE)/cells.tsv,$(HOT_CASE)/layout.def)

HANDOFF_CASE := $(CASES)/handoff
HANDOFF_SCAN_CASE = $(call handoff_scan,$(HANDOFF_CASE)/scan/netlist.v,$(HANDOFF_CASE)/scan/$(1).txt,handoff_case)
HANDOFF_PINS_CASE = $(call handoff_pins,$(HANDOFF_CASE)/pins,handoff_case,$(HANDOFF_CASE)/pins/layout.def)
HANDOFF_SPARES_CASE = $(call handoff_spares,$(HANDOFF_CASE)/spares/spares.txt,$(HANDOFF_CASE)/spares/layout.def)
FLOORPLAN_SPARES_CASE_RUN = CHECK_ITEMS=spares $(call floorplan_check,$(CASES)/floorplan/spares/design.def,,,)

check-cases:
	$(call expect,floorplan-bad,$(FLOORPLAN_CASE_RUN),keepout bumps utilization aspect pins macros scan layers)
	$(call expect,floorplan-spares,$(FLOORPLAN_SPARES_CASE_RUN),spares)
	$(call expect,clock-skew,python3 scripts/check_clock.py $(CASES)/clock/skew.log,clock-skew,clock-insertion)
	$(call expect,clock-missing,python3 scripts/check_clock.py $(CASES)/clock/missing.log,clock-skew clock-insertion)
	$(call expect,clock-good,python3 scripts/check_clock.py $(CASES)/clock/good.log,,clock-skew clock-insertion)
	$(call expect,clock-spare-late,python3 scripts/check_clock.py $(CASES)/clock/spare_late.log,clock-skew clock-insertion)
	$(call expect,clock-spare-left-out,python3 scripts/check_clock.py $(CASES)/clock/spare_left_out.log,clock-skew clock-insertion)
	$(call expect,vt-heavy,python3 scripts/check_vt.py $(CASES)/vt/heavy.v,vt)
	$(call expect,vt-spares-heavy,python3 scripts/check_vt.py $(CASES)/vt/spares_heavy.v,vt)
	$(call expect,vt-good,python3 scripts/check_vt.py $(CASES)/vt/good.v,,vt)
	$(call expect,reset-unknown,$(RESET_CASE_RUN),reset-case)
	$(call expect,sram-power-low,python3 scripts/check_sram_power.py $(CASES)/sram_power/low.tsv,sram-power)
	$(call expect,sram-power-missing,python3 scripts/check_sram_power.py $(CASES)/sram_power/missing.tsv,sram-power)
	$(call expect,sram-power-good,python3 scripts/check_sram_power.py $(CASES)/sram_power/good.tsv,,sram-power)
	$(call expect,sram-power-grade-low,python3 scripts/check_sram_power.py $(CASES)/sram_power/good.tsv --limit-mw 3.72,sram-power)
	$(call expect,ir-maps-broken,$(call ir_case_run,broken),ir-maps)
	$(call expect,ir-maps-good,$(call ir_case_run,good))
	$(call expect,ir-compare-broken,$(call ir_compare_case_run,good,broken),ir-maps)
	$(call expect,ir-compare-good,$(call ir_compare_case_run,strapped,good))
	$(call expect,hot-spots-unplaced,$(call hot_spots_case_run,unplaced),hot-spots)
	$(call expect,hot-spots-good,$(call hot_spots_case_run,good))
	$(call expect,monitor-ring-cold,$(call monitor_ring_case_run,cold),monitor-ring)
	$(call expect,monitor-ring-unreadable,$(call monitor_ring_case_run,unreadable),monitor-ring)
	$(call expect,monitor-ring-hot,$(call monitor_ring_case_run,hot),,monitor-ring)
	$(call expect,handoff-scan-swapped,$(call HANDOFF_SCAN_CASE,swapped_order),handoff-scan)
	$(call expect,handoff-scan-good,$(call HANDOFF_SCAN_CASE,good_order),,handoff-scan)
	$(call expect,handoff-scan-spares,$(call handoff_scan,$(HANDOFF_CASE)/scan/spares.v,$(strip \
	    $(HANDOFF_CASE)/scan/good_order.txt),handoff_case),,handoff-scan)
	$(call expect,handoff-scan-stray,$(call handoff_scan,$(HANDOFF_CASE)/scan/stray_flop.v,$(strip \
	    $(HANDOFF_CASE)/scan/good_order.txt),handoff_case),handoff-scan)
	$(call expect,handoff-timing-optimistic,$(call handoff_compare,$(HANDOFF_CASE)/timing),handoff-timing)
	$(call expect,handoff-timing-missing,$(call handoff_compare,$(HANDOFF_CASE)/scan),handoff-timing)
	$(call expect,handoff-pins-mismatch,$(HANDOFF_PINS_CASE),handoff-pins)
	$(call expect,handoff-spares-broken,$(HANDOFF_SPARES_CASE),handoff-spares)
	$(call expect,handoff-views-missing,$(call handoff_views,$(HANDOFF_CASE)/pins,handoff_case,$(HANDOFF_CASE)/pins/layout.def),handoff-files handoff-gds)
