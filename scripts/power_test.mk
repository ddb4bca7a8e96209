# Power of one bench test on a layout, from the flow's power report on that test's activity

BUILD ?= build/ackgen_compact
SIGNOFF_RUN ?= build/signoff/$(notdir $(BUILD))
POWER_TEST ?= +test=random +mix=spread +seed=1
POWER_SOURCES ?= build/ackgen_1g_eco/src
POWER_THREADS ?= 4
POWER_NETLIST ?= $(BUILD)/final.v
POWER_DEF ?= $(BUILD)/final.def
POWER_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
POWER_LEFS ?= $(POWER_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(POWER_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(POWER_LEF_DIR)/fakeram7_128x64.lef $(POWER_LEF_DIR)/fakeram7_256x34.lef
POWER_SPEF ?= $(BUILD)/eco.spef
POWER_SDC ?= $(BUILD)/final.sdc
POWER_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Libraries: the sign-off power run's typical cell libraries, with the kit's own SRAM views. Sign-off's copies of
# the SRAM views time the read data combinationally from the clock, so the timer puts rd_out into the clock
# network and gives it two transitions a cycle whatever the SAIF says (1.16 mW more on the virus run).
POWER_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib
POWER_WORK := $(BUILD)/power_test

# Window of the test, in ns of simulated time. The spread mix of the random test offers decisions in four rounds
# of 3,000 cycles, from 23,448 ns to 38,665 ns with gaps of 72 ns, and this window of 2,400 cycles lies inside
# the second round (27,270 to 31,020 ns).
POWER_FROM_NS ?= 27500
POWER_TO_NS ?= 30500

# Least share of the window in which dec_valid is high; a window that misses the traffic fails.
POWER_MIN_VALID ?= 0.5

power_empty :=
power_space := $(power_empty) $(power_empty)
POWER_NAME ?= $(subst +,,$(subst =,-,$(subst $(power_space),_,$(strip $(POWER_TEST)))))

POWER_REPLAY_FILES := $(POWER_WORK)/cells.v scripts/power_test_cells.sv $(wildcard $(POWER_SOURCES)/sim/*.sv) \
    $(POWER_WORK)/layout.v
POWER_BENCH_FILES := $(POWER_REPLAY_FILES) $(POWER_SOURCES)/tb/ackgen_tb_pkg.sv $(POWER_SOURCES)/tb/ackgen_tb.sv \
    scripts/power_test_shim.sv
POWER_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY \
    -Wno-MULTIDRIVEN

.PHONY: power-test

# Kit cell models for both flavors of the layout, without the storage cells that Verilator can't run
$(POWER_WORK)/cells.v: $(wildcard $(POWER_CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	@for family in AO INVBUF OA SIMPLE; do \
	    ls $(POWER_CELL_MODELS)/asap7sc7p5t_$${family}_RVT_TT_*.v > /dev/null || exit 1; \
	done
	for flavor in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\([ ;(]\)/_ASAP7_75t_$$flavor\1/" \
	        $(POWER_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_*.v $(POWER_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_*.v \
	        $(POWER_CELL_MODELS)/asap7sc7p5t_OA_RVT_TT_*.v $(POWER_CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_*.v \
	        $(POWER_CELL_MODELS)/empty.v; \
	done > $@.part
	mv $@.part $@

# The layout's netlist under its own name, behind the port shim
$(POWER_WORK)/layout.v: $(POWER_NETLIST)
	@mkdir -p $(@D)
	sed 's/^module ackgen (/module ackgen_layout (/' $< > $@.part
	grep -q "^module ackgen_layout (" $@.part
	mv $@.part $@

# The layout's constraints name the slow library for the drivers of the inputs, so the cells are named alone
$(POWER_WORK)/constraints.sdc: $(POWER_SDC)
	@mkdir -p $(@D)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $< > $@

# Bench model: the locked bench around the netlist, without tracing, recording the block's inputs. The bench's
# long coroutine compiles for over half an hour at -O1 and -Os, so this model is built at -O0.
$(POWER_WORK)/bench/bench: $(POWER_BENCH_FILES)
	rm -rf $(POWER_WORK)/bench
	verilator --binary -j $(POWER_THREADS) --timescale 1ns/1ps --top-module ackgen_tb --Mdir $(POWER_WORK)/bench \
	    -o bench --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(POWER_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(POWER_WARNINGS) $(POWER_BENCH_FILES) \
	    > $(POWER_WORK)/bench.log 2>&1 || { tail -20 $(POWER_WORK)/bench.log; exit 1; }

# Replay model: the netlist alone, traced, driven from the recording. Any trace in the bench model stops
# Verilator 5.046 with an internal error in its localize step, on the bench's clock coroutines.
$(POWER_WORK)/replay/replay: $(POWER_REPLAY_FILES) scripts/power_test_replay.cpp
	rm -rf $(POWER_WORK)/replay
	verilator --cc --exe --build -j $(POWER_THREADS) --no-timing --timescale 1ns/1ps --prefix Vlayout \
	    --top-module ackgen_layout --Mdir $(POWER_WORK)/replay -o replay --trace-saif --trace-underscore \
	    --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(POWER_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(POWER_WARNINGS) -Wno-STMTDLY \
	    $(abspath scripts/power_test_replay.cpp) $(POWER_REPLAY_FILES) \
	    > $(POWER_WORK)/replay.log 2>&1 || { tail -20 $(POWER_WORK)/replay.log; exit 1; }

# The bench must pass, and the window must close before it ends, or no figure is given.
power-test: $(POWER_WORK)/bench/bench $(POWER_WORK)/replay/replay $(POWER_WORK)/constraints.sdc
	@test -f $(POWER_DEF) -a -f $(POWER_SPEF) -a -f $(POWER_SDC) -a -f $(SIGNOFF_RUN)/power/power.tcl || \
	    { echo "power-test: missing $(POWER_DEF), $(POWER_SPEF), $(POWER_SDC) or $(SIGNOFF_RUN)/power/power.tcl"; exit 1; }
	rm -f $(POWER_WORK)/$(POWER_NAME).stimulus $(POWER_WORK)/$(POWER_NAME).saif $(POWER_WORK)/$(POWER_NAME).rpt
	$(POWER_WORK)/bench/bench $(POWER_TEST) +verilator+seed+1 +verilator+rand+reset+2 \
	    +power_stimulus=$(POWER_WORK)/$(POWER_NAME).stimulus > $(POWER_WORK)/$(POWER_NAME).log 2>&1; status=$$?; \
	grep -E "^(NOTE test|BENCH|ERROR|FAIL)" $(POWER_WORK)/$(POWER_NAME).log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(POWER_WORK)/$(POWER_NAME).log || \
	    { echo "power-test: bench run failed (exit $$status), see $(POWER_WORK)/$(POWER_NAME).log"; exit 1; }
	$(POWER_WORK)/replay/replay +verilator+seed+1 +verilator+rand+reset+2 \
	    +power_stimulus=$(POWER_WORK)/$(POWER_NAME).stimulus +power_saif=$(POWER_WORK)/$(POWER_NAME).saif \
	    +power_from_ns=$(POWER_FROM_NS) +power_to_ns=$(POWER_TO_NS) > $(POWER_WORK)/$(POWER_NAME).replay.log 2>&1 || \
	    { cat $(POWER_WORK)/$(POWER_NAME).replay.log; echo "power-test: replay failed"; exit 1; }
	cat $(POWER_WORK)/$(POWER_NAME).replay.log
	POWER_LIBRARIES="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(SIGNOFF_RUN)/power/power.tcl | tr -d '"' | \
	    tr ' ' '\n' | grep -v '/power/macro[0-9]*\.lib$$' | tr '\n' ' ') $(POWER_MACRO_LIBS)" \
	POWER_DEF=$(POWER_DEF) POWER_LEFS="$(POWER_LEFS)" POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_WORK)/constraints.sdc \
	POWER_SAIF=$(POWER_WORK)/$(POWER_NAME).saif POWER_REPORT=$(POWER_WORK)/$(POWER_NAME).rpt \
	POWER_LABEL="$(strip $(POWER_TEST)) on $(BUILD)" POWER_MIN_VALID=$(POWER_MIN_VALID) \
	openroad -no_splash -threads $(POWER_THREADS) -exit scripts/power_test.tcl > $(POWER_WORK)/$(POWER_NAME).power.log 2>&1; \
	status=$$?; grep -E "^(power-test|  |Error)" $(POWER_WORK)/$(POWER_NAME).power.log; \
	test $$status -eq 0 -a -s $(POWER_WORK)/$(POWER_NAME).rpt && grep -q "^  total " $(POWER_WORK)/$(POWER_NAME).power.log || \
	    { echo "power-test: power report failed (exit $$status), see $(POWER_WORK)/$(POWER_NAME).power.log"; exit 1; }

# Bad inputs of the power test, each of which must fail with its own message: a window before the traffic, a
# window that the recording never reaches, and a test that the bench does not know.
# Each case is name:from:to:test:message, with commas for spaces.
POWER_CASES := idle-window:1000:4000:+test=random,+mix=spread,+seed=1:dec_valid,high \
    past-end:90000:91000:+test=random,+mix=spread,+seed=1:replay,failed \
    unknown-test:27500:30500:+test=no_such_test:bench,run,failed
.PHONY: power-test-cases
power-test-cases: $(POWER_WORK)/bench/bench $(POWER_WORK)/replay/replay $(POWER_WORK)/constraints.sdc
	@failed=0; for case in $(POWER_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; from=$${rest%%:*}; rest=$${rest#*:}; to=$${rest%%:*}; rest=$${rest#*:}; \
	    test=$$(echo $${rest%%:*} | tr , ' '); expect="power-test: $$(echo $${rest#*:} | tr , ' ')"; \
	    log=$(POWER_WORK)/case-$$name.out; \
	    if $(MAKE) --no-print-directory power-test POWER_NAME=case-$$name POWER_FROM_NS=$$from POWER_TO_NS=$$to \
	        POWER_TEST="$$test" > $$log 2>&1; then \
	        echo "power-test case $$name: FAIL, the power test passed"; failed=1; \
	    elif grep -Eq "^(Error: [^ ]+, [0-9]+ )?$$expect" $$log; then \
	        echo "power-test case $$name: PASS, $$(grep -Em1 "^(Error: [^ ]+, [0-9]+ )?$$expect" $$log | sed 's/^Error: [^ ]*, [0-9]* //')"; \
	    else \
	        echo "power-test case $$name: FAIL, no line with '$$expect' in $$log"; failed=1; \
	    fi; \
	done; exit $$failed
