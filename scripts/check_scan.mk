# Scan chain checks

BUILD ?= build/ackgen
SCAN_ORDER ?= $(BUILD)/scan_order.txt
SCAN_WORK ?= $(BUILD)/scan_flush
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*))

.PHONY: check-scan check-scan-cases

check-scan: $(SCAN_NETLIST) $(SCAN_ORDER)
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan: SCAN_NETLIST is not set"; exit 1; }
	@test -n "$(SCAN_SIMULATE)" || { echo "check-scan: SCAN_SIMULATE is not set"; exit 1; }
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) \
	  --simulate "$(SCAN_SIMULATE)" --cells $(SCAN_CELL_MODELS) --work $(SCAN_WORK)/design \
	  $(addprefix --model ,$(SCAN_MACRO_MODELS)) $(if $(SPARES_USED),--spares-used $(SPARES_USED))

check-scan-cases:
	@test -n "$(SCAN_SIMULATE)" || { echo "check-scan-cases: SCAN_SIMULATE is not set"; exit 1; }
	python3 scripts/check_scan.py $(addprefix --case ,$(SCAN_CASES)) \
	  --simulate "$(SCAN_SIMULATE)" --cells $(SCAN_CELL_MODELS) --work $(SCAN_WORK)/cases
