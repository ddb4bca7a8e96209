# Project checks beyond the sign-off command

BUILD ?= build/ackgen
CHECK_WORK ?= $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= sim/fakeram7_128x64.sv sim/fakeram7_256x34.sv
RESET_SIMULATE ?= $(SCAN_SIMULATE)
RESET_RTL ?= $(RTL)

FLOORPLAN_DESIGN ?= $(BUILD)/global.odb
FLOORPLAN_BUMPS ?= $(firstword $(wildcard $(BUMPS_FILE)) $(BUILD)/power_sources.toml)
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

# Spare cells that a metal-only change uses, as its list names them (name and function, tab-separated). Empty
# for a layout whose spares are all unused. The scan, Vt, clock, floorplan and hand-off checks judge a listed
# spare as logic and the others as spares.
SPARES_USED ?=
spares_used_option = $(if $(1),--spares-used $(1))

.PHONY: checks check-floorplan check-clock check-vt check-reset check-sram-power ir-maps check-cases
.PHONY: base-fingerprint check-base-fingerprint
.PHONY: hot-spots-cells hot-spots check-monitor-ring ir-compare
checks: check-floorplan check-clock check-vt check-reset check-sram-power check-monitor-ring

# floorplan_check <design> <bumps> <scan order> <flow scripts> [used spares] [utilization target]
# The utilization target is the level's own unless a case gives another.
floorplan_check = CHECK_DESIGN=$(1) CHECK_BUMPS=$(2) CHECK_SCAN_ORDER=$(3) CHECK_FLOW_FILES="$(4)" SPARES_USED=$(5) \
    UTILIZATION_TARGET=$(or $(6),$(UTILIZATION_TARGET)) $(LAYOUT) scripts/check_floorplan.tcl

# A run that prints no check line at all could not read its inputs.
check-floorplan:
	@mkdir -p $(CHECK_WORK)
	@$(call floorplan_check,$(FLOORPLAN_DESIGN),$(FLOORPLAN_BUMPS),$(FLOORPLAN_SCAN_ORDER),$(FLOORPLAN_FLOW_FILES),$(strip \
	    $(SPARES_USED))) \
	    > $(CHECK_WORK)/floorplan.log 2>&1; status=$$?; \
	grep -E "^(check |  )" $(CHECK_WORK)/floorplan.log || echo "check floorplan: FAIL cannot run, see $(CHECK_WORK)/floorplan.log"; \
	exit $$status

check-clock:
	@mkdir -p $(CHECK_WORK)
	@CLOCK_STAGE=$(CLOCK_STAGE) SPARES_USED=$(SPARES_USED) $(LAYOUT) flow/clock_report.tcl > $(CHECK_WORK)/clock.log 2>&1; \
	python3 scripts/check_clock.py $(CHECK_WORK)/clock.log --status $$? $(call spares_used_option,$(SPARES_USED))

check-vt:
	@python3 scripts/check_vt.py $(FINAL_NETLIST) $(call spares_used_option,$(SPARES_USED))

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

# Base layers of the 1 GHz grade under its metal-only ECO
# The fingerprint holds the cells, places, orientations and connections of release 1.2's routed layout, and
# the grade's database that make rebuilds must match it before the ECO starts from it. Routes are left out.
BASE_FINGERPRINT := eco/mig_req/base.fingerprint
BASE_DEF := build/$(TOP)_1g/final.def

base-fingerprint:
	python3 scripts/base_fingerprint.py $(BASE_DEF) --output $(BASE_FINGERPRINT)

check-base-fingerprint:
	@python3 scripts/base_fingerprint.py $(BASE_DEF) --check $(BASE_FINGERPRINT)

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

HANDOFF_LEF_CASE := $(CASES)/handoff_lef
handoff_lef_case_run = python3 scripts/compare_lef.py $(HANDOFF_LEF_CASE)/reference.lef $(HANDOFF_LEF_CASE)/$(1).lef --macro ackgen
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
# The spare cases set SPARE_CELLS themselves, so that they give the same result at every level.
HANDOFF_SPARES_CASE = SPARE_CELLS=1 $(call handoff_spares,$(HANDOFF_CASE)/spares/spares.txt,$(HANDOFF_CASE)/spares/layout.def)
FLOORPLAN_SPARES_CASE_RUN = SPARE_CELLS=1 CHECK_ITEMS=spares $(call floorplan_check,$(CASES)/floorplan/spares/$(1).def,,,)
USED_FLOORPLAN_CASE := $(CASES)/floorplan/spares_used
used_floorplan_case_run = SPARE_CELLS=1 CHECK_ITEMS="spares scan" $(call floorplan_check,$(USED_FLOORPLAN_CASE)/design.def,,$(strip \
    $(USED_FLOORPLAN_CASE)/$(1)),,$(USED_FLOORPLAN_CASE)/$(2))
region_floorplan_case_run = SPARE_CELLS=region CHECK_ITEMS=spares $(call floorplan_check,$(strip \
    $(CASES)/floorplan/spare_regions/$(1).def),,,)
# utilization_case_run <design> <target>
utilization_case_run = CHECK_ITEMS=utilization $(call floorplan_check,$(CASES)/floorplan/utilization/$(1).def,,,,,$(2))
UTILIZATION_UNSET_CASE_RUN = CHECK_ITEMS=utilization CHECK_DESIGN=$(CASES)/floorplan/utilization/design_53.def $(strip \
    env -u UTILIZATION_TARGET $(LAYOUT) scripts/check_floorplan.tcl)
CLOCK_USED_LIST := $(CASES)/clock/spares_used.txt
HANDOFF_SCAN_USED = $(call handoff_scan,$(HANDOFF_CASE)/scan/$(1).v,$(HANDOFF_CASE)/scan/$(2).txt,handoff_case,$(strip \
    $(HANDOFF_CASE)/scan/$(3)))
USED_SPARES_CASE := $(HANDOFF_CASE)/spares_used
# used_spares_case_run <spare list> <used spares> [spare placement]
used_spares_case_run = SPARE_CELLS=$(or $(3),1) $(call handoff_spares,$(USED_SPARES_CASE)/$(1),$(strip \
    $(USED_SPARES_CASE)/layout.def),$(USED_SPARES_CASE)/$(2))

# The moved and rewired layouts are the small DEF with one cell's x changed and one pin taken to another
# net, made by sed in the case folder. The rerouted one changes a wire alone and must pass. A sed that
# matches nothing leaves no check line, so its case fails.
FINGERPRINT_CASE := $(CASES)/fingerprint
fingerprint_case_run = sed $(1) $(FINGERPRINT_CASE)/layout.def > $(CASE_WORK)/fingerprint_$(2).def && \
    ! cmp -s $(FINGERPRINT_CASE)/layout.def $(CASE_WORK)/fingerprint_$(2).def && \
    python3 scripts/base_fingerprint.py $(CASE_WORK)/fingerprint_$(2).def --check $(FINGERPRINT_CASE)/layout.fingerprint
FINGERPRINT_MOVED := '/u_logic._013_ /s/PLACED ( 7020 3240 )/PLACED ( 7074 3240 )/'
FINGERPRINT_REWIRED := 's/( u_logic._012_ B )/( u_logic._012_ A )/'
FINGERPRINT_REROUTED := 's/( 6210 2259 ) ( 7128 \* )/( 6210 2313 ) ( 7128 * )/'
FINGERPRINT_TRUNCATED := '/^END PINS/,$$d'

check-cases:
	$(call expect,handoff-lef-same,$(call handoff_lef_case_run,same),,handoff-lef)
	$(call expect,handoff-lef-moved-pin,$(call handoff_lef_case_run,moved_pin),handoff-lef)
	$(call expect,handoff-lef-other-size,$(call handoff_lef_case_run,other_size),handoff-lef)
	$(call expect,handoff-lef-missing-pin,$(call handoff_lef_case_run,missing_pin),handoff-lef)
	$(call expect,handoff-lef-unread-statement,$(call handoff_lef_case_run,unread_statement),handoff-lef)
	$(call expect,floorplan-bad,$(FLOORPLAN_CASE_RUN),keepout bumps utilization aspect pins macros scan layers)
	$(call expect,floorplan-utilization-53-at-67,$(call utilization_case_run,design_53,67.0),utilization)
	$(call expect,floorplan-utilization-67-at-53,$(call utilization_case_run,design_67,53.0),utilization)
	$(call expect,floorplan-utilization-53,$(call utilization_case_run,design_53,53.0),,utilization)
	$(call expect,floorplan-utilization-67,$(call utilization_case_run,design_67,67.0),,utilization)
	$(call expect,floorplan-utilization-unset,$(UTILIZATION_UNSET_CASE_RUN),utilization)
	$(call expect,floorplan-spares,$(call FLOORPLAN_SPARES_CASE_RUN,design),spares)
	$(call expect,floorplan-spares-halo,$(call FLOORPLAN_SPARES_CASE_RUN,halo),spares)
	$(call expect,floorplan-spare-regions,$(call region_floorplan_case_run,good),,spares)
	$(call expect,floorplan-spare-regions-missing,$(call region_floorplan_case_run,missing_group),spares)
	$(call expect,floorplan-spare-regions-outside,$(call region_floorplan_case_run,outside_group),spares)
	$(call expect,floorplan-spares-used,$(call used_floorplan_case_run,scan_order.txt,spares_used.txt),,spares scan)
	$(call expect,floorplan-spares-used-unlisted,$(call used_floorplan_case_run,unlisted_order.txt,spares_used.txt),$(strip \
	    scan),spares)
	$(call expect,floorplan-spares-used-unknown,$(call used_floorplan_case_run,scan_order.txt,unknown_used.txt),spares)
	$(call expect,clock-skew,python3 scripts/check_clock.py $(CASES)/clock/skew.log,clock-skew,clock-insertion)
	$(call expect,clock-missing,python3 scripts/check_clock.py $(CASES)/clock/missing.log,clock-skew clock-insertion)
	$(call expect,clock-good,python3 scripts/check_clock.py $(CASES)/clock/good.log,,clock-skew clock-insertion)
	$(call expect,clock-spare-late,python3 scripts/check_clock.py $(CASES)/clock/spare_late.log,clock-skew clock-insertion)
	$(call expect,clock-spare-left-out,python3 scripts/check_clock.py $(CASES)/clock/spare_left_out.log,clock-skew clock-insertion)
	$(call expect,clock-used-good,python3 scripts/check_clock.py $(CASES)/clock/used_good.log $(strip \
	    $(call spares_used_option,$(CLOCK_USED_LIST))),,clock-skew clock-insertion)
	$(call expect,clock-used-unclocked,python3 scripts/check_clock.py $(CASES)/clock/used_unclocked.log $(strip \
	    $(call spares_used_option,$(CLOCK_USED_LIST))),clock-skew clock-insertion)
	$(call expect,clock-used-not-reported,python3 scripts/check_clock.py $(CASES)/clock/good.log $(strip \
	    $(call spares_used_option,$(CLOCK_USED_LIST))),clock-skew clock-insertion)
	$(call expect,vt-heavy,python3 scripts/check_vt.py $(CASES)/vt/heavy.v,vt)
	$(call expect,vt-spares-heavy,python3 scripts/check_vt.py $(CASES)/vt/spares_heavy.v,vt)
	$(call expect,vt-good,python3 scripts/check_vt.py $(CASES)/vt/good.v,,vt)
	$(call expect,vt-used,python3 scripts/check_vt.py $(CASES)/vt/spares_used.v $(strip \
	    --spares-used $(CASES)/vt/spares_used.txt),,vt)
	$(call expect,vt-used-unknown,python3 scripts/check_vt.py $(CASES)/vt/spares_used.v $(strip \
	    --spares-used $(CASES)/vt/spares_used_unknown.txt),vt)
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
	$(call expect,handoff-scan-used,$(call HANDOFF_SCAN_USED,used_spare,used_order,spares_used.txt),,handoff-scan)
	$(call expect,handoff-scan-used-off-chain,$(call HANDOFF_SCAN_USED,spares,good_order,spares_used.txt),handoff-scan)
	$(call expect,handoff-scan-unlisted-on-chain,$(call HANDOFF_SCAN_USED,used_spare,used_order,),handoff-scan)
	$(call expect,handoff-scan-used-unknown,$(call HANDOFF_SCAN_USED,used_spare,used_order,$(strip \
	    spares_used_unknown.txt)),handoff-scan)
	$(call expect,handoff-timing-optimistic,$(call handoff_compare,$(HANDOFF_CASE)/timing),handoff-timing)
	$(call expect,handoff-timing-missing,$(call handoff_compare,$(HANDOFF_CASE)/scan),handoff-timing)
	$(call expect,handoff-pins-mismatch,$(HANDOFF_PINS_CASE),handoff-pins)
	$(call expect,handoff-spares-broken,$(HANDOFF_SPARES_CASE),handoff-spares)
	$(call expect,handoff-spares-used,$(call used_spares_case_run,spares.txt,used.txt),,handoff-spares)
	$(call expect,handoff-spares-used-tied,$(call used_spares_case_run,tied_spares.txt,tied_used.txt),handoff-spares)
	$(call expect,handoff-spares-used-unknown,$(call used_spares_case_run,spares.txt,unknown_used.txt),handoff-spares)
	$(call expect,handoff-spares-used-no-column,$(call used_spares_case_run,five_column.txt,used.txt),handoff-spares)
	$(call expect,handoff-spares-region,$(call used_spares_case_run,region_spares.txt,used.txt,region),,handoff-spares)
	$(call expect,handoff-spares-region-wrong,$(call used_spares_case_run,wrong_region.txt,used.txt,region),handoff-spares)
	$(call expect,handoff-spares-region-no-column,$(call used_spares_case_run,spares.txt,used.txt,region),handoff-spares)
	$(call expect,handoff-views-missing,$(call handoff_views,$(HANDOFF_CASE)/pins,handoff_case,$(HANDOFF_CASE)/pins/layout.def),handoff-files handoff-gds)
	$(call expect,fingerprint-good,python3 scripts/base_fingerprint.py $(FINGERPRINT_CASE)/layout.def $(strip \
	    --check $(FINGERPRINT_CASE)/layout.fingerprint),,base-fingerprint)
	$(call expect,fingerprint-moved,$(call fingerprint_case_run,$(FINGERPRINT_MOVED),moved),base-fingerprint)
	$(call expect,fingerprint-rewired,$(call fingerprint_case_run,$(FINGERPRINT_REWIRED),rewired),base-fingerprint)
	$(call expect,fingerprint-rerouted,$(call fingerprint_case_run,$(FINGERPRINT_REROUTED),rerouted),,base-fingerprint)
	$(call expect,fingerprint-truncated,$(call fingerprint_case_run,$(FINGERPRINT_TRUNCATED),truncated),base-fingerprint)
