# Synthesis, layout, simulation and equivalence tools

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# laypnr settings beyond OpenROAD's, sourced by flow/setup.tcl
export PNR_HOOKS := $(CURDIR)/tools/laypnr_hooks.tcl

# synthesis <netlist> <stages folder> <log> <cells by unit>
define synthesize
	mkdir -p $(dir $(1)) $(dir $(3))
	TOP=$(TOP) RTL_FILES="$(RTL)" SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" \
	SDC=$(FUNC_SDC) STAGES=$(2) NETLIST=$(1) CELL_REPORT=$(4) THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(3) 2>&1
endef

# layout <script> <log>
define layout
	mkdir -p $(dir $(2))
	$(LAYOUT) $(1) > $(2) 2>&1
endef

# equivalence <netlist> <stages folder> <work folder>
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# the inputs one level below, and the job file names the synthesis stages by their real path. Through a link
# it ignored them and ran out of time undecided. The scan outputs are taken off both sides, and scan_en is
# held at 0.
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(3)/in/ref.v --findings $(3)/ref.findings $(RTL) > $(3)/ref.log 2>&1
	tools/remove_output.py $(1) $(3)/in/net.v $(TOP) scan_out
	tools/eqcheck_job.sh $(3) $(TOP) $(2) "$(SLOW_LIBS)" > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Constraints that match nothing, as laypnr reports them while it reads the SDC: <log>
define unmatched_constraints
	! grep -E "STA-(0349|0363|0366|0471|0473|3486)" $(1)
endef

# Gate-level shift simulation of the scan chains
SCAN_SIMULATE := $(CURDIR)/tools/simulate_netlist.sh
