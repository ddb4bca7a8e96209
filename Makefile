# Murau-ACKGEN

TOP := ackgen
THREADS ?= 4

# Implementation: empty for the 800 MHz release, 1g for the 1 GHz grade of release 1.2, compact for the compact
# outline at 800 MHz of release 1.4, compact_lp for its power recovery of release 1.5
GRADE ?=
LEVEL := $(TOP)$(if $(GRADE),_$(GRADE))

# Power grid: reinforced adds local straps over the hot spots after the clock tree, plain leaves the core grid
GRID ?= reinforced
BUILD ?= build/$(LEVEL)$(if $(filter plain,$(GRID)),_plain)
ECO_BUILD := build/$(TOP)_eco
MIG_BUILD := build/$(TOP)_1g_eco
MIG_SOURCES := $(MIG_BUILD)/src
LP_SOURCES := build/$(TOP)_compact_lp/src

include tools/tools.mk

RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_SOURCES := $(ECO_BUILD)/src
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RELEASE_RTL))

# The grade takes release 1.1's sources, the release RTL with the ECO's patches, and constraints of its own.
# Its hold margin covers the 15 ps that it must keep at sign-off, and its base layers carry spare cells.
ifeq ($(GRADE),1g)
RTL ?= $(ECO_RTL)
DESIGN_FILE := $(ECO_SOURCES)/design_1g.json
FUNC_SDC := constraints/func_1g.sdc
SHIFT_SDC := constraints/shift_1g.sdc
SETUP_MARGIN := 30
HOLD_MARGIN := 25
HOLD_GOAL := 15
SPARE_CELLS := 1
SKID_AT_WEST_EDGE := 1
VT_RECOVERY_FLOOR := 50
GATE_GROUP_SPAN := 60
PLACE_DENSITY := 0.55
SRAM_POWER_MW := 3.72
else ifneq ($(filter compact compact_lp,$(GRADE)),)
# The compact outline takes release 1.3's sources, the release RTL with both ECOs' patches, at the release's
# period and constraints, in a core of 146.88 x 103.68 um. Its hold margin covers the 15 ps that it must keep at
# sign-off, and spare cells are placed by region of logic. The power recovery is the same outline with the clock
# gates of eco/power/ added to those sources.
ifeq ($(GRADE),compact)
RTL ?= $(addprefix $(MIG_SOURCES)/,$(RELEASE_RTL))
DESIGN_FILE := $(MIG_SOURCES)/design_compact.json
else
RTL ?= $(addprefix $(LP_SOURCES)/,$(RELEASE_RTL))
DESIGN_FILE := $(LP_SOURCES)/design.json
endif
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETUP_MARGIN := 0
HOLD_MARGIN := 25
HOLD_GOAL := 15
SPARE_CELLS := region
SKID_AT_WEST_EDGE := 1
VT_RECOVERY_FLOOR :=
GATE_GROUP_SPAN := 60
PLACE_DENSITY := 0.75
SRAM_POWER_MW := 3.0
CORE_WIDTH := 146.88
CORE_HEIGHT := 103.68
SPINE_WIDTH := 30.0
CONTEXT_CHANNEL := 3.4
UTILIZATION_TARGET := 67.0
HEADER_REGION_UNITS := u_header u_update
else ifeq ($(GRADE),)
RTL ?= $(RELEASE_RTL)
DESIGN_FILE := design.json
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETUP_MARGIN := 0
HOLD_MARGIN := 15
HOLD_GOAL := 0
SPARE_CELLS := 0
SKID_AT_WEST_EDGE := 0
VT_RECOVERY_FLOOR :=
GATE_GROUP_SPAN :=
PLACE_DENSITY := 0.62
SRAM_POWER_MW := 3.0
else
$(error GRADE is empty, 1g, compact or compact_lp)
endif

# Outline of the release and the grade, as fixed at RTL freeze: 53% starting utilization at 1.4:1
CORE_WIDTH ?= 164.16
CORE_HEIGHT ?= 116.64
SPINE_WIDTH ?= 32.0
CONTEXT_CHANNEL ?= 5.4
UTILIZATION_TARGET ?= 53.0
HEADER_REGION_UNITS ?= u_header
BUMPS_FILE := signoff/bumps$(if $(filter compact%,$(GRADE)),_compact).toml

# Kit views
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBRARY := $(PLATFORM)/lib/NLDM
MACROS := fakeram7_128x64 fakeram7_256x34
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIBRARY)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIBS := $(call corner_libs,SS) $(MACROS:%=$(LIBRARY)/%.lib)
FAST_LIBS := $(call corner_libs,FF) $(MACROS:%=$(LIBRARY)/%.lib)
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(MACROS:%=$(PLATFORM)/lef/%.lef)

# Cells that synthesis may not use: the platform's weak cells, flops without a scan twin, scan flops and
# clock gates (both come only from the scan swap and the RTL's wrappers), and latches
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
# Layout may use the scan flops but no other of those
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* SDFL*

export PLATFORM_DIR := $(PLATFORM)
export LEF_FILES SLOW_LIBS FAST_LIBS THREADS PNR_DONT_USE GRID SETUP_MARGIN HOLD_MARGIN HOLD_GOAL SPARE_CELLS SKID_AT_WEST_EDGE VT_RECOVERY_FLOOR GATE_GROUP_SPAN PLACE_DENSITY
export CORE_WIDTH CORE_HEIGHT SPINE_WIDTH CONTEXT_CHANNEL UTILIZATION_TARGET BUMPS_FILE HEADER_REGION_UNITS
export BUILD_DIR := $(BUILD)
export SDC := $(FUNC_SDC)
export SCAN_ORDER_FILE := $(BUILD)/scan_order.txt

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pdn global place cts route eco final gds picture ir clocks bumps handoff ci-flow clean FORCE
.PHONY: closure-endpoints
all: $(BUILD)/final.gds

synth: $(BUILD)/synth.v
floorplan pdn global place cts route eco final: %: $(BUILD)/%.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/place.png

# Content stamps
# A stage is redone when the sum of its inputs or the grade's settings change, not when their dates do.
FLOW_SETTINGS = GRID=$(GRID) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_GOAL=$(HOLD_GOAL) SPARE_CELLS=$(SPARE_CELLS) \
    SKID_AT_WEST_EDGE=$(SKID_AT_WEST_EDGE) VT_RECOVERY_FLOOR=$(VT_RECOVERY_FLOOR) \
    GATE_GROUP_SPAN=$(GATE_GROUP_SPAN) PLACE_DENSITY=$(PLACE_DENSITY)$(if $(filter compact%,$(GRADE)), \
    CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) SPINE_WIDTH=$(SPINE_WIDTH) CONTEXT_CHANNEL=$(CONTEXT_CHANNEL) \
    HEADER_REGION_UNITS="$(HEADER_REGION_UNITS)")
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) && echo "settings $(FLOW_SETTINGS)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FLOW_COMMON := flow/setup.tcl tools/tools.mk $(PNR_HOOKS) $(FUNC_SDC)
INPUTS_synth := $(DESIGN_FILE) $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
INPUTS_floorplan := $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_pdn := $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_global := $(BUILD)/pdn.odb flow/global.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON)
INPUTS_place := $(BUILD)/global.odb flow/place.tcl flow/reports.tcl $(FLOW_COMMON)
INPUTS_cts := $(BUILD)/place.odb flow/cts.tcl flow/reports.tcl $(FLOW_COMMON)
INPUTS_route := $(BUILD)/cts.odb flow/route.tcl flow/straps.tcl flow/reports.tcl $(FLOW_COMMON)
INPUTS_eco := $(BUILD)/route.odb flow/eco.tcl flow/reports.tcl $(FLOW_COMMON)
INPUTS_final := $(BUILD)/eco.odb flow/final.tcl $(FLOW_COMMON)

$(STAMPS)/synth.sum: $(if $(filter 1g,$(GRADE)),$(ECO_SOURCES)/design.json) $(if $(filter compact,$(GRADE)),$(MIG_SOURCES)/design.json) \
    $(if $(filter compact_lp,$(GRADE)),$(LP_SOURCES)/design.json)
$(STAMPS)/floorplan.sum: $(BUILD)/synth.v
$(STAMPS)/pdn.sum: $(BUILD)/floorplan.odb
$(STAMPS)/global.sum: $(BUILD)/pdn.odb
$(STAMPS)/place.sum: $(BUILD)/global.odb
$(STAMPS)/cts.sum: $(BUILD)/place.odb
$(STAMPS)/route.sum: $(BUILD)/cts.odb
$(STAMPS)/eco.sum: $(BUILD)/route.odb
$(STAMPS)/final.sum: $(BUILD)/eco.odb

# Stages
# With BUILD set to the ECO's folder, as its checks and hand-off do, the ECO's own rules make these files.
ifneq ($(BUILD),$(ECO_BUILD))
$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call synthesize,$@,$(BUILD)/synth_stages,$(LOGS)/synth.log,$(BUILD)/synth_cells.rpt)
	grep -E "FLOW-040|^worst slack" $(LOGS)/synth.log
	cat $(BUILD)/synth_cells.rpt

$(BUILD)/%.odb: $(STAMPS)/%.sum
	$(call layout,flow/$*.tcl,$(LOGS)/$*.log)
	grep -E "^($*|cells|area|budget):|^worst slack|^tns" $(LOGS)/$*.log || true

# Final views
$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final.def $@ > $(LOGS)/gds.log 2>&1
	tail -1 $(LOGS)/gds.log
endif

# Static IR estimate on the placed design, with the bumps as feed points
ir: $(BUILD)/place.odb
	IR_STAGE=place $(LAYOUT) flow/ir.tcl > $(LOGS)/ir.log 2>&1
	grep -E "^ir:|Percentage drop" $(LOGS)/ir.log

# Clock skew and insertion delay over every sink of the final database, at each corner
clocks: $(BUILD)/final.odb
	CLOCK_STAGE=final $(LAYOUT) flow/clock_report.tcl > $(LOGS)/clocks.log 2>&1
	grep -E "^clock" $(LOGS)/clocks.log

# Endpoints that had less than +250 ps at release 1.0, by group, with their slack on a stage of this build
CLOSURE_STAGE ?= place
CLOSURE_REFERENCE ?= build/signoff/$(TOP)/timing/func/SS/sta.tsv
closure-endpoints: $(BUILD)/$(CLOSURE_STAGE).odb
	CLOSURE_STAGE=$(CLOSURE_STAGE) CLOSURE_REFERENCE=$(CLOSURE_REFERENCE) $(LAYOUT) flow/closure_endpoints.tcl \
	    > $(LOGS)/closure_$(CLOSURE_STAGE).log 2>&1; status=$$?; \
	grep "^closure:" $(LOGS)/closure_$(CLOSURE_STAGE).log || echo "closure: cannot run, see $(LOGS)/closure_$(CLOSURE_STAGE).log"; \
	exit $$status

# Worst setup slack by closure group on a stage of this build (place, cts, global_route, route or final), with the
# endpoints under CLOSURE_WINDOW_PS in a table
CLOSURE_GROUP_INPUT = $(BUILD)/$(if $(filter global_route,$(CLOSURE_STAGE)),cts,$(CLOSURE_STAGE)).odb
.PHONY: closure-groups
closure-groups: $(CLOSURE_GROUP_INPUT)
	CLOSURE_STAGE=$(CLOSURE_STAGE) $(LAYOUT) flow/closure_groups.tcl > $(LOGS)/closure_groups_$(CLOSURE_STAGE).log 2>&1; \
	status=$$?; grep "^closure:" $(LOGS)/closure_groups_$(CLOSURE_STAGE).log || \
	    echo "closure: cannot run, see $(LOGS)/closure_groups_$(CLOSURE_STAGE).log"; exit $$status

# Setup and hold into every clock gate's enable on the final database, in both modes at SS and at FF, one corner
# and mode to a session
.PHONY: gating-paths
gating-paths: $(BUILD)/final.odb
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(LOGS)/gating_$${mode}_$$corner.log; \
	    SDC=constraints/$$mode$(if $(filter 1g,$(GRADE)),_1g).sdc GATING_MODE=$$mode CORNERS=$$corner \
	        $(LAYOUT) flow/gating_paths.tcl > $$log 2>&1 || { echo "gating: $$mode $$corner cannot run, see $$log"; exit 1; }; \
	    grep "^gating:" $$log; \
	done; done

# Crowded places of the global route after the clock tree, as a report and a map over the floorplan
.PHONY: congestion
congestion: $(BUILD)/cts.odb
	$(LAYOUT) flow/congestion.tcl > $(LOGS)/congestion.log 2>&1; status=$$?; \
	grep "^congestion:" $(LOGS)/congestion.log || echo "congestion: cannot run, see $(LOGS)/congestion.log"; \
	[ $$status = 0 ] && $(PYTHON_EXE) scripts/congestion_map.py $(BUILD)/congestion.rpt --def $(BUILD)/cts.def \
	    --picture $(BUILD)/congestion.png

# Cell density of each floorplan region of the final layout, and where each unit's cells lie
.PHONY: region-density
region-density:
	@$(cell_table)
	@python3 scripts/region_density.py $(HOT_SPOTS_CELLS) --def $(BUILD)/final.def

# Bump feed points for sign-off, kept in signoff/ so that its configuration can include them. Each die has its
# own: the release and the grade share one outline and signoff/bumps.toml, the compact outline has its own file.
bumps: $(BUILD)/pdn.odb
	cp $(BUILD)/bumps.toml $(BUMPS_FILE)

# Hand-off views
# Each corner's timing model is written in a session that loads that corner alone, from constraints without
# the driving cells, which would otherwise count into every arc of the model. The IR maps of both grids come
# from the sign-off runs, so make signoff writes the views after them.
HANDOFF := $(BUILD)/handoff
HANDOFF_IR_MAPS := $(BUILD)/ir_maps/compare
handoff: $(BUILD)/final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(TOP).v
	cp $(SCAN_ORDER_FILE) $(HANDOFF)/scan_order.txt
	cp $(FUNC_SDC) $(HANDOFF)/$(TOP)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF)/$(TOP)_shift.sdc
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(HANDOFF)/$(TOP).sdc
	CORNERS=slow $(LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_slow.log 2>&1
	CORNERS=fast $(LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_fast.log 2>&1
	SPARE_LIST=$(HANDOFF)/spares.txt SPARES_USED=$(SPARES_USED) $(LAYOUT) flow/spare_list.tcl > $(LOGS)/handoff_spares.log 2>&1
	grep -h "^handoff:" $(LOGS)/handoff_slow.log $(LOGS)/handoff_fast.log $(LOGS)/handoff_spares.log
	@for net in VDD VSS; do \
	    for map in $${net}_before $$net $${net}_difference; do \
	        [ -f $(HANDOFF_IR_MAPS)/$$map.png ] || { echo "handoff: no IR map $(HANDOFF_IR_MAPS)/$$map.png"; exit 1; }; \
	    done; \
	    cp $(HANDOFF_IR_MAPS)/$${net}_before.png $(HANDOFF)/ir_plain_$$net.png; \
	    cp $(HANDOFF_IR_MAPS)/$$net.png $(HANDOFF)/ir_reinforced_$$net.png; \
	    cp $(HANDOFF_IR_MAPS)/$${net}_difference.png $(HANDOFF)/ir_difference_$$net.png; \
	    echo "ir_plain_$$net.png: $$net static drop of the virus run on the plain grid, before the reinforcement" \
	        >> $(HANDOFF)/ir_maps.txt; \
	    echo "ir_reinforced_$$net.png: the same on the reinforced grid, after it, on the same colour scale" \
	        >> $(HANDOFF)/ir_maps.txt; \
	    echo "ir_difference_$$net.png: the reinforced grid's drop less the plain grid's" >> $(HANDOFF)/ir_maps.txt; \
	done
	@echo "The SRAM power comes from the kit's typical-only SRAM Liberty and a stated figure per access, so every" \
	    "drop in these maps is an estimate." >> $(HANDOFF)/ir_maps.txt
	@echo "handoff: IR maps copied; they are estimates, because the SRAM power rests on a typical-only Liberty"
	ls $(HANDOFF)

# Hand-off views read back as the chip reads them
# The timing models are judged against flat timing of the netlist with its parasitics, in a wrapper that puts a
# register on every port, and may be optimistic by HANDOFF_OPTIMISM_PS at most. Each item prints its check line,
# and an item whose tool run ends before that line fails.
HANDOFF_WORK := $(BUILD)/handoff_check
HANDOFF_OPTIMISM_PS := 5
# The power recovery drops into the compact outline's slot, so its abstract must have release 1.4's footprint and
# pin shapes. The reference is the compact's own hand-off, which make signoff writes first.
HANDOFF_LEF_REFERENCE := $(if $(filter compact_lp,$(GRADE)),build/$(TOP)_compact/handoff/$(TOP).lef)
.PHONY: handoff-check handoff-views handoff-pins handoff-timing handoff-sdc handoff-scan handoff-spares handoff-lef
handoff-check: handoff-views handoff-pins handoff-timing handoff-sdc handoff-scan handoff-spares \
    $(if $(HANDOFF_LEF_REFERENCE),handoff-lef)

# handoff_views <views> <top> <final DEF>
handoff_views = $(PYTHON_EXE) scripts/handoff_views.py $(1) --top $(2) --def $(3)
# handoff_pins <views> <top> <final DEF>
handoff_pins = HANDOFF_VIEWS=$(1) HANDOFF_TOP=$(2) HANDOFF_DEF=$(3) $(LAYOUT) scripts/handoff_pins.tcl
# handoff_session <views> <top> <work folder> <model or flat> <corner>
handoff_session = HANDOFF_VIEWS=$(1) HANDOFF_TOP=$(2) HANDOFF_WORK=$(3) HANDOFF_VIEW=$(4) HANDOFF_CORNER=$(5) \
    HANDOFF_SDC=scripts/handoff_wrapper.sdc $(LAYOUT) scripts/handoff_timing.tcl
handoff_compare = python3 scripts/handoff_compare.py $(1) --limit $(HANDOFF_OPTIMISM_PS)
# handoff_scan <netlist> <scan order> <top> [used spares]
handoff_scan = python3 scripts/handoff_scan.py $(1) $(2) --top $(3) $(if $(4),--spares-used $(4))

handoff-views:
	@$(call handoff_views,$(HANDOFF),$(TOP),$(BUILD)/final.def)

handoff-pins:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_pins,$(HANDOFF),$(TOP),$(BUILD)/final.def) > $(HANDOFF_WORK)/pins.log 2>&1; status=$$?; \
	grep -E "^(pins: |  )" $(HANDOFF_WORK)/pins.log; \
	grep "^check handoff-pins:" $(HANDOFF_WORK)/pins.log || \
	    { echo "check handoff-pins: FAIL cannot run, see $(HANDOFF_WORK)/pins.log"; status=1; }; \
	exit $$status

# One corner in each session, the model and the flat netlist apart
handoff-timing:
	@mkdir -p $(HANDOFF_WORK) && rm -f $(HANDOFF_WORK)/*.tsv
	@python3 scripts/handoff_wrapper.py $(HANDOFF)/$(TOP).v --top $(TOP) --wrapper $(HANDOFF_WORK)/wrapper.v \
	    --parasitics $(HANDOFF_WORK)/wrapper.spef --ports $(HANDOFF_WORK)/ports.tsv
	@for corner in slow fast; do for view in model flat; do \
	    log=$(HANDOFF_WORK)/timing_$${view}_$$corner.log; \
	    $(call handoff_session,$(HANDOFF),$(TOP),$(HANDOFF_WORK),$$view,$$corner) > $$log 2>&1; \
	    grep "^handoff-timing:" $$log || echo "handoff-timing: $$view $$corner did not finish, see $$log"; \
	done; done
	@$(call handoff_compare,$(HANDOFF_WORK))

handoff-lef:
	@python3 scripts/compare_lef.py $(HANDOFF_LEF_REFERENCE) $(HANDOFF)/$(TOP).lef --macro $(TOP)

# Each mode's constraints on the netlist, with nothing that matches no object
HANDOFF_SDCS := $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP).sdc
handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; for sdc in $(HANDOFF_SDCS); do \
	    log=$(HANDOFF_WORK)/sdc_$$sdc.log; \
	    if ! HANDOFF_VIEWS=$(HANDOFF) HANDOFF_TOP=$(TOP) HANDOFF_MODE_SDC=$$sdc $(LAYOUT) scripts/handoff_sdc.tcl \
	        > $$log 2>&1; then echo "  $$sdc could not be read, see $$log"; failed=$$((failed + 1)); \
	    elif $(call unmatched_constraints,$$log); then :; \
	    else echo "  $$sdc names objects that the netlist lacks, see $$log"; failed=$$((failed + 1)); fi; \
	    grep "^sdc: " $$log; \
	done; \
	if [ $$failed = 0 ]; then echo "check handoff-sdc: PASS $(words $(HANDOFF_SDCS)) SDC files read on the netlist with the slow parasitics"; \
	else echo "check handoff-sdc: FAIL $$failed of $(words $(HANDOFF_SDCS)) SDC files"; exit 1; fi

handoff-scan:
	@$(call handoff_scan,$(HANDOFF)/$(TOP).v,$(HANDOFF)/scan_order.txt,$(TOP),$(SPARES_USED))

# Spare-cell list against the final layout, with their ties, open outputs and clocks
# handoff_spares <spare list> <final DEF> [used spares]
handoff_spares = HANDOFF_SPARES=$(1) HANDOFF_DEF=$(2) SPARES_USED=$(3) $(LAYOUT) scripts/handoff_spares.tcl
handoff-spares:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_spares,$(HANDOFF)/spares.txt,$(BUILD)/final.def,$(SPARES_USED)) > $(HANDOFF_WORK)/spares.log 2>&1; status=$$?; \
	grep "^  " $(HANDOFF_WORK)/spares.log; \
	grep "^check handoff-spares:" $(HANDOFF_WORK)/spares.log || \
	    { echo "check handoff-spares: FAIL cannot run, see $(HANDOFF_WORK)/spares.log"; status=1; }; \
	exit $$status

# Picture of the placed design, drawn by OpenROAD from the DEF
$(BUILD)/%.png: $(BUILD)/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE=$@ \
	    openroad -exit -no_splash flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1

# Continuous integration
# A clean build through global placement, its checks, equivalence of its netlist with the RTL, and the
# early sign-off checks on the placed DEF.
CI_BUILD ?= build/ci
ci-flow:
	rm -rf $(CI_BUILD)
	$(MAKE) BUILD=$(CI_BUILD) $(CI_BUILD)/global.odb
	$(MAKE) BUILD=$(CI_BUILD) ci-checks
	$(call equivalence,$(CI_BUILD)/global.v,$(CI_BUILD)/synth_stages,$(CI_BUILD)/equivalence)
	$(MAKE) BUILD=$(CI_BUILD) check-floorplan
	signoff run signoff/$(LEVEL).toml --early $(CI_BUILD)/global.def --out $(CI_BUILD)/early

# Each mode's constraints are checked on their own
.PHONY: ci-checks ci-checks-func ci-checks-shift
ci-checks: ci-checks-func ci-checks-shift
ci-checks-shift: SDC := $(SHIFT_SDC)
ci-checks-func ci-checks-shift: ci-checks-%:
	$(call layout,flow/checks.tcl,$(LOGS)/checks_$*.log) || (grep "^checks:" $(LOGS)/checks_$*.log; exit 1)
	grep "^checks:" $(LOGS)/checks_$*.log
	$(call unmatched_constraints,$(LOGS)/checks_$*.log)

# The test command of every landing
.PHONY: ci signoff
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout
# For each implementation the reinforced grid is the design. The plain grid is built and judged for power and
# drop only, to give the IR map before the hot-spot straps. The eight layouts are built four at a time, each on
# its own threads, and the ECOs start from the release's and the grade's. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_OUT := build/signoff/$(LEVEL)
SIGNOFF_FLAGS ?=
LAYOUTS := layout-reinforced layout-plain layout-1g-reinforced layout-1g-plain layout-compact-reinforced layout-compact-plain \
    layout-compact-lp-reinforced layout-compact-lp-plain
.PHONY: $(LAYOUTS) level-signoff
layout-reinforced:
	$(MAKE) GRADE= gds
layout-plain:
	$(MAKE) GRADE= GRID=plain gds
layout-1g-reinforced:
	$(MAKE) GRADE=1g gds
layout-1g-plain:
	$(MAKE) GRADE=1g GRID=plain gds
layout-compact-reinforced:
	$(MAKE) GRADE=compact gds
layout-compact-plain:
	$(MAKE) GRADE=compact GRID=plain gds
layout-compact-lp-reinforced:
	$(MAKE) GRADE=compact_lp gds
layout-compact-lp-plain:
	$(MAKE) GRADE=compact_lp GRID=plain gds

# The patched sources are made once before the layouts that share them. The levels are then signed off in two
# lanes side by side, each level after the one that it compares with: the release, the compact outline and its
# power recovery, whose abstract is compared with the compact's, in one; the grade, its ECO and the release's
# ECO in the other, whose IR maps start from the release's plain grid signed off an hour before. A sign-off run
# takes up to 14 GB at its peak, and three side by side ran out of the machine's 47 GB. Within a lane every make
# runs one job at a time, since a level's hand-off check must follow its hand-off. Each lane's output is printed
# whole when it ends.
SIGNOFF_LANES := signoff-release-lane signoff-grade-lane
SIGNOFF_STATUS := $(addprefix build/signoff/$(TOP),.status _eco.status _1g.status _1g_eco.status _compact.status \
    _compact_lp.status)
.PHONY: $(SIGNOFF_LANES)
signoff:
	$(MAKE) GRADE= eco-sources mig-sources lp-sources
	$(MAKE) -j4 $(LAYOUTS)
	$(MAKE) GRADE=1g mig-gds mig-synth
	rm -f $(SIGNOFF_STATUS)
	$(MAKE) -j2 --output-sync=recurse $(SIGNOFF_LANES)
	cat $(SIGNOFF_STATUS)
	for status in $(SIGNOFF_STATUS); do grep -qx "signoff exit 0" $$status || exit 1; done

signoff-release-lane:
	$(MAKE) -j1 GRADE= level-signoff
	$(MAKE) -j1 GRADE=compact level-signoff
	$(MAKE) -j1 GRADE=compact_lp level-signoff
signoff-grade-lane:
	$(MAKE) -j1 GRADE=1g level-signoff
	$(MAKE) -j1 GRADE=1g mig-signoff
	test -f build/signoff/$(TOP)_plain/report.json || { echo "the release's plain grid is not signed off yet"; exit 1; }
	$(MAKE) -j1 GRADE= eco-signoff

# One implementation's sign-off, its IR maps before and after the hot-spot straps and its project checks. The
# release's hand-off views come from the ECO's database, the grade's and the compact's from their own.
level-signoff: $(BUILD)/final.gds
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo "signoff exit $$?" > $(SIGNOFF_OUT).status
	signoff run signoff/$(LEVEL).toml -D layout=$(LEVEL)_plain --only power,ir --out $(SIGNOFF_OUT)_plain
	$(MAKE) ir-maps SIGNOFF_RUN=$(SIGNOFF_OUT) IR_MAPS=$(BUILD)/ir_maps/reinforced
	$(MAKE) ir-maps SIGNOFF_RUN=$(SIGNOFF_OUT)_plain IR_MAPS=$(BUILD)/ir_maps/plain \
	    IR_DEF=build/$(LEVEL)_plain/final.def
	$(MAKE) ir-compare BEFORE=$(SIGNOFF_OUT)_plain AFTER=$(SIGNOFF_OUT) IR_COMPARE=$(BUILD)/ir_maps/compare \
	    BEFORE_LABEL="plain grid" AFTER_LABEL="reinforced grid"
	$(MAKE) hot-spots GRID=plain
	$(MAKE) hot-spots
	$(MAKE) -k checks check-scan SIGNOFF_RUN=$(SIGNOFF_OUT) FLOORPLAN_DESIGN=$(BUILD)/final.odb \
	    CHECK_ITEMS="keepout bumps pins macros scan" $(if $(GRADE),handoff handoff-check)
	$(MAKE) check-floorplan FLOORPLAN_DESIGN=$(BUILD)/global.odb CHECK_ITEMS="keepout utilization aspect layers spares" \
	    CHECK_WORK=$(BUILD)/checks/start
	$(if $(filter 1g,$(GRADE)),$(MAKE) closure-endpoints CLOSURE_STAGE=place && $(MAKE) closure-endpoints CLOSURE_STAGE=final)
	$(if $(filter compact_lp,$(GRADE)),$(MAKE) power-proof gating-paths)

# Functional ECO of release 1.1
# The release 1.0 sources stay as they are. The ECO's RTL, bench and model are the release's with the patches
# in eco/ applied, in a copy of their own, and its layout is the release 1.0 database edited by flow/functional_eco.tcl.
ECO_LOGS := $(ECO_BUILD)/logs
RELEASE_BUILD := build/$(TOP)

# The ECO's stamps stay in the release build, so that its targets read the same ones whatever BUILD is
ECO_STAMPS := $(RELEASE_BUILD)/stamps
$(ECO_STAMPS)/eco_%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_$*) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The sign-off command takes at most 12 bench runs, so the ECO's cases follow the ring run rather than adding one
ECO_BENCH_EXTEND := --extend "+test=ring" "+credit"
INPUTS_eco_sources := design.json $(RELEASE_RTL) $(wildcard tb/*.sv sim/*.sv model/*.py) $(ECO_PATCHES) scripts/eco_design.py Makefile
INPUTS_eco_synth := $(ECO_SOURCES)/design.json $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
$(ECO_STAMPS)/eco_synth.sum: $(ECO_SOURCES)/design.json

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCES)/design.json
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_SOURCES)/design.json: $(ECO_STAMPS)/eco_sources.sum
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb sim model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) $(ECO_BENCH_EXTEND) > $@.new
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) $(ECO_BENCH_EXTEND) --clock clk 1.0 \
	    --sdc constraints/func_1g.sdc > $(ECO_SOURCES)/design_1g.json
	mv $@.new $@

$(ECO_BUILD)/synth.v: RTL = $(ECO_RTL)
$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/eco_synth.sum
	$(call synthesize,$@,$(ECO_BUILD)/synth_stages,$(ECO_LOGS)/synth.log,$(ECO_BUILD)/synth_cells.rpt)
	grep -E "FLOW-040|^worst slack" $(ECO_LOGS)/synth.log
	tail -1 $(ECO_BUILD)/synth_cells.rpt

# The ECO's layout: the release 1.0 routed database, edited
INPUTS_eco_layout := $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/final.v $(RELEASE_BUILD)/scan_order.txt \
    $(ECO_BUILD)/synth.v flow/functional_eco.tcl flow/functional_eco_nets.py flow/functional_eco_cones.py $(FLOW_COMMON)
$(ECO_STAMPS)/eco_layout.sum: $(RELEASE_BUILD)/final.odb $(ECO_BUILD)/synth.v

.PHONY: eco eco-gds
eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/eco_layout.sum
	mkdir -p $(ECO_LOGS)
	python3 flow/functional_eco_nets.py $(RELEASE_BUILD)/final.v --liberty $(SLOW_LIBS) \
	    --output $(ECO_BUILD)/nets.tcl > $(ECO_LOGS)/functional_eco_nets.log
	cat $(ECO_LOGS)/functional_eco_nets.log
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(RELEASE_BUILD)/final.odb ECO_NETS=$(ECO_BUILD)/nets.tcl \
	    ECO_SYNTH=$(ECO_BUILD)/synth.v ECO_SCAN_ORDER=$(RELEASE_BUILD)/scan_order.txt $(LAYOUT) flow/functional_eco.tcl \
	    > $(ECO_LOGS)/functional_eco.log 2>&1
	grep -E "^eco:|^cells: all|^worst slack|^tns" $(ECO_LOGS)/functional_eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/final.def $@ > $(ECO_LOGS)/gds.log 2>&1
	tail -1 $(ECO_LOGS)/gds.log

# The ECO's sign-off, its project checks and the hand-off views, all from its layout
# Its start of placement is the release's, so the starting utilization and outline are judged there.
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_CHECKS := BUILD=$(ECO_BUILD) SIGNOFF_RUN=$(ECO_SIGNOFF_OUT) RESET_RTL="$(ECO_RTL)" HOT_SPOTS_RUN=$(ECO_SIGNOFF_OUT)
.PHONY: eco-signoff eco-checks
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT); \
	    echo "signoff exit $$?" > $(ECO_SIGNOFF_OUT).status
	$(MAKE) ir-maps $(ECO_CHECKS) IR_MAPS=$(ECO_BUILD)/ir_maps/eco
	$(MAKE) ir-compare $(ECO_CHECKS) BEFORE=$(SIGNOFF_OUT)_plain AFTER=$(ECO_SIGNOFF_OUT) \
	    IR_COMPARE=$(ECO_BUILD)/ir_maps/compare BEFORE_LABEL="plain grid" AFTER_LABEL="reinforced grid, release 1.1"
	$(MAKE) hot-spots $(ECO_CHECKS)
	$(MAKE) -k eco-checks handoff handoff-check $(ECO_CHECKS)

.PHONY: eco-checks-layout eco-checks-start
eco-checks: eco-checks-layout eco-checks-start
eco-checks-layout:
	$(MAKE) -k checks check-scan FLOORPLAN_DESIGN=$(ECO_BUILD)/final.odb CHECK_ITEMS="keepout bumps pins macros scan"
eco-checks-start:
	$(MAKE) check-floorplan FLOORPLAN_DESIGN=$(RELEASE_BUILD)/global.odb CHECK_ITEMS="keepout utilization aspect layers" \
	    CHECK_WORK=$(ECO_BUILD)/checks/start

# Metal-only ECO of the 1 GHz grade, release 1.3
# Its RTL, bench and model are release 1.1's with the patches in eco/mig_req/ applied after eco/'s, in a copy of
# their own; its layout is the grade's routed database edited in metal alone.
MIG_RTL := $(addprefix $(MIG_SOURCES)/,$(RELEASE_RTL))
MIG_PATCHES := $(sort $(wildcard eco/mig_req/*.patch))
MIG_BENCH_EXTEND := --extend "+test=ring" "+credit +mig" --extend "+test=reset_core" "+mig" --extend "+test=reset_ring" "+mig"
INPUTS_mig_sources := $(INPUTS_eco_sources) $(MIG_PATCHES)
$(ECO_STAMPS)/mig_sources.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_mig_sources) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: mig-sources
mig-sources: $(MIG_SOURCES)/design.json

$(MIG_SOURCES)/design.json: $(ECO_STAMPS)/mig_sources.sum
	rm -rf $(MIG_SOURCES) && mkdir -p $(MIG_SOURCES)
	cp -r rtl tb sim model $(MIG_SOURCES)/
	for patch in $(ECO_PATCHES) $(MIG_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(MIG_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(MIG_SOURCES) $(MIG_BENCH_EXTEND) --clock clk 1.0 \
	    --sdc constraints/func_1g.sdc > $@.new
	python3 scripts/eco_design.py design.json $(MIG_SOURCES) $(MIG_BENCH_EXTEND) > $(MIG_SOURCES)/design_compact.json
	mv $@.new $@

# Power recovery of release 1.5 with the repairs of release 1.6: release 1.3's sources with the repairs of
# eco/repair/ (RTL, bench and model) and then the clock gates of eco/power/. The repaired sources without the
# gates are kept apart, as the power proof's reference.
REPAIR_PATCHES := $(sort $(wildcard eco/repair/*.patch))
LP_PATCHES := $(sort $(wildcard eco/power/*.patch))
LP_GOLD := build/$(TOP)_compact_lp/gold
LP_BENCH_EXTEND := $(MIG_BENCH_EXTEND) --extend "+test=reset_during_ring" "+cut_by_reset +long_reset +queued_cut" \
    --extend "+test=latency" "+context_race" --extend "+test=bist" "+bist_restart"
INPUTS_lp_sources := $(INPUTS_mig_sources) $(REPAIR_PATCHES) $(LP_PATCHES)
$(ECO_STAMPS)/lp_sources.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_lp_sources) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)/design.json

$(LP_SOURCES)/design.json: $(ECO_STAMPS)/lp_sources.sum
	rm -rf $(LP_SOURCES) $(LP_GOLD) && mkdir -p $(LP_GOLD)
	cp -r rtl tb sim model $(LP_GOLD)/
	for patch in $(ECO_PATCHES) $(MIG_PATCHES) $(REPAIR_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(LP_GOLD) < $$patch || exit 1; done
	cp -r $(LP_GOLD) $(LP_SOURCES)
	for patch in $(LP_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(LP_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(LP_SOURCES) $(LP_BENCH_EXTEND) > $@.new
	mv $@.new $@

# files.synth of the ECO: the patched RTL synthesized at the grade's period, for equivalence with its layout
INPUTS_mig_synth := $(MIG_SOURCES)/design.json $(MIG_RTL) constraints/func_1g.sdc tools/synth.tcl tools/tools.mk
$(ECO_STAMPS)/mig_synth.sum: $(MIG_SOURCES)/design.json
$(ECO_STAMPS)/mig_synth.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_mig_synth) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: mig-synth
mig-synth: $(MIG_BUILD)/synth.v
$(MIG_BUILD)/synth.v: RTL = $(MIG_RTL)
$(MIG_BUILD)/synth.v: FUNC_SDC = constraints/func_1g.sdc
$(MIG_BUILD)/synth.v: $(ECO_STAMPS)/mig_synth.sum
	$(call synthesize,$@,$(MIG_BUILD)/synth_stages,$(MIG_BUILD)/logs/synth.log,$(MIG_BUILD)/synth_cells.rpt)
	grep -E "FLOW-040|^worst slack" $(MIG_BUILD)/logs/synth.log
	tail -1 $(MIG_BUILD)/synth_cells.rpt

# The ECO's layout: the grade's routed database with spare cells wired in metal alone
# Its scripts time it with the grade's constraints whatever GRADE is.
GRADE_BUILD := build/$(TOP)_1g
MIG_SDC := constraints/func_1g.sdc
INPUTS_mig_layout := $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.v $(GRADE_BUILD)/scan_order.txt \
    $(GRADE_BUILD)/eco.spef flow/metal_eco_slack.tcl flow/metal_eco_nets.py flow/functional_eco_nets.py flow/metal_eco.tcl flow/metal_route.tcl flow/metal_eco_splice.py \
    flow/metal_final.tcl flow/spares_used.tcl flow/reports.tcl flow/setup.tcl tools/tools.mk $(PNR_HOOKS) $(MIG_SDC)
$(ECO_STAMPS)/mig_layout.sum: $(GRADE_BUILD)/final.odb
$(ECO_STAMPS)/mig_layout.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_mig_layout) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: mig-eco mig-gds
mig-eco: $(MIG_BUILD)/final.odb
mig-gds: $(MIG_BUILD)/final.gds

# Nets are found and the spares chosen from the grade's netlist and layout; the edit is made on its database;
# the changed nets are routed in a scratch session that holds every other wire and spliced back into the DEF.
$(MIG_BUILD)/final.odb: $(ECO_STAMPS)/mig_layout.sum
	mkdir -p $(MIG_BUILD)/logs
	BUILD_DIR=$(MIG_BUILD) SDC=$(MIG_SDC) ECO_START=$(GRADE_BUILD)/final.odb ECO_SPEF=$(GRADE_BUILD)/eco.spef \
	    ECO_SLACK=$(MIG_BUILD)/start_slack.tsv $(LAYOUT) flow/metal_eco_slack.tcl > $(MIG_BUILD)/logs/slack.log 2>&1
	grep "^slack:" $(MIG_BUILD)/logs/slack.log
	python3 flow/metal_eco_nets.py $(GRADE_BUILD)/final.v --def $(GRADE_BUILD)/final.def \
	    --scan-order $(GRADE_BUILD)/scan_order.txt --liberty $(SLOW_LIBS) --output $(MIG_BUILD)/edits.tcl \
	    --used $(MIG_BUILD)/spares_used.txt --slack $(MIG_BUILD)/start_slack.tsv > $(MIG_BUILD)/logs/nets.log
	cat $(MIG_BUILD)/logs/nets.log
	mv $(MIG_BUILD)/edits_scan_order.txt $(MIG_BUILD)/scan_order.txt
	BUILD_DIR=$(MIG_BUILD) SDC=$(MIG_SDC) ECO_START=$(GRADE_BUILD)/final.odb ECO_EDITS=$(MIG_BUILD)/edits.tcl \
	    SPARES_USED=$(MIG_BUILD)/spares_used.txt $(LAYOUT) flow/metal_eco.tcl > $(MIG_BUILD)/logs/edit.log 2>&1
	grep "^eco:" $(MIG_BUILD)/logs/edit.log
	BUILD_DIR=$(MIG_BUILD) SDC=$(MIG_SDC) $(LAYOUT) flow/metal_route.tcl > $(MIG_BUILD)/logs/route.log 2>&1
	grep "^route:" $(MIG_BUILD)/logs/route.log
	python3 flow/metal_eco_splice.py $(MIG_BUILD)/edited.def $(MIG_BUILD)/routed_scratch.def \
	    $(MIG_BUILD)/changed_nets.txt --output $(MIG_BUILD)/spliced.def
	BUILD_DIR=$(MIG_BUILD) SDC=$(MIG_SDC) SPARES_USED=$(MIG_BUILD)/spares_used.txt $(LAYOUT) flow/metal_final.tcl \
	    > $(MIG_BUILD)/logs/final.log 2>&1
	grep -E "^eco:|^worst slack|^tns" $(MIG_BUILD)/logs/final.log

$(MIG_BUILD)/final.gds: $(MIG_BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(MIG_BUILD)/final.def $@ > $(MIG_BUILD)/logs/gds.log 2>&1
	tail -1 $(MIG_BUILD)/logs/gds.log

# The ECO's sign-off, its project checks and the hand-off views, all from its layout
# The base fingerprint is checked first, so that no flow change moves the base under the ECO. Its start of
# placement is the grade's, so the starting utilization and outline are judged there; the layers that changed
# come from the start's and the final GDS.
MIG_SIGNOFF_OUT := build/signoff/$(TOP)_1g_eco
MIG_CHECKS := GRADE=1g BUILD=$(MIG_BUILD) SIGNOFF_RUN=$(MIG_SIGNOFF_OUT) RESET_RTL="$(MIG_RTL)" \
    HOT_SPOTS_RUN=$(MIG_SIGNOFF_OUT) SPARES_USED=$(MIG_BUILD)/spares_used.txt
# Interconnect and via layers that a metal-only change may touch: M2 to M7 and V1 to V6, drawn
MIG_LAYERS := 20/0 30/0 40/0 50/0 60/0 70/0 21/0 25/0 35/0 45/0 55/0 65/0
.PHONY: mig-signoff mig-checks mig-checks-layout mig-checks-start mig-layers mig-picture
mig-signoff: $(MIG_BUILD)/final.gds $(MIG_BUILD)/synth.v
	$(MAKE) check-base-fingerprint
	signoff run signoff/$(TOP)_1g_eco.toml $(SIGNOFF_FLAGS) --out $(MIG_SIGNOFF_OUT); \
	    echo "signoff exit $$?" > $(MIG_SIGNOFF_OUT).status
	$(MAKE) ir-maps $(MIG_CHECKS) IR_MAPS=$(MIG_BUILD)/ir_maps/eco
	$(MAKE) ir-compare $(MIG_CHECKS) BEFORE=build/signoff/$(TOP)_1g_plain AFTER=$(MIG_SIGNOFF_OUT) \
	    IR_COMPARE=$(MIG_BUILD)/ir_maps/compare BEFORE_LABEL="plain grid" AFTER_LABEL="reinforced grid, release 1.3"
	$(MAKE) hot-spots $(MIG_CHECKS)
	$(MAKE) -k mig-checks handoff handoff-check $(MIG_CHECKS)

mig-checks: mig-checks-layout mig-checks-start mig-layers
mig-checks-layout:
	$(MAKE) -k checks check-scan FLOORPLAN_DESIGN=$(MIG_BUILD)/final.odb CHECK_ITEMS="keepout bumps pins macros scan spares"
mig-checks-start:
	$(MAKE) check-floorplan FLOORPLAN_DESIGN=$(GRADE_BUILD)/global.odb CHECK_ITEMS="keepout utilization aspect layers" \
	    CHECK_WORK=$(MIG_BUILD)/checks/start SPARES_USED=
mig-picture: $(MIG_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(MIG_BUILD)/final.def PICTURE=$(MIG_BUILD)/final.png \
	    openroad -exit -no_splash flow/picture.tcl > $(MIG_BUILD)/logs/final_picture.log 2>&1

mig-layers: $(MIG_BUILD)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(GRADE_BUILD)/final.gds $(MIG_BUILD)/final.gds --top $(TOP) \
	    --allow $(MIG_LAYERS) --report $(MIG_BUILD)/layers.tsv --picture $(MIG_BUILD)/layers.png

clean:
	rm -rf $(BUILD)

FORCE:

# Scan chains of the final netlist
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_MACRO_MODELS := sim/fakeram7_128x64.sv sim/fakeram7_256x34.sv
include model/model.mk
include scripts/check_scan.mk
include scripts/checks.mk
include scripts/power_proof.mk
include scripts/power_test.mk
