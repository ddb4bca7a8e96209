# Equivalence of the power recovery's RTL with release 1.3's and its repairs, each clock gate read as a load enable

POWER_PROOF_WORK ?= build/power_proof
POWER_PROOF_MACROS ?= sim/fakeram7_128x64.sv sim/fakeram7_256x34.sv
POWER_PROOF_SECONDS ?= 900
POWER_PROOF_CASES := tests/cases/power_proof
GOLD_PROOF_RTL = $(addprefix $(LP_GOLD)/,$(RELEASE_RTL))
LP_PROOF_RTL = $(addprefix $(LP_SOURCES)/,$(RELEASE_RTL))

# power_proof <work folder> <gold RTL> <gate RTL>
# A run that ends without a verdict line timed out, crashed or could not read its inputs. It fails, but without the
# check's FAIL line, so that a bad case cannot pass on a time-out or a transform error.
power_proof = ( rm -rf $(1) && mkdir -p $(1) \
    && { python3 scripts/gate_enables.py --out $(1)/gold $(2) && python3 scripts/gate_enables.py --out $(1)/gate $(3); } \
        > $(1)/gate_enables.log 2>&1 \
    || { cat $(1)/gate_enables.log; echo "power-equivalence: no proof, the gate transform failed, see $(1)/gate_enables.log"; exit 1; }; \
    POWER_PROOF_WORK=$(1) POWER_PROOF_GOLD=$(1)/gold/files.f POWER_PROOF_GATE=$(1)/gate/files.f \
        POWER_PROOF_MACROS="$(POWER_PROOF_MACROS)" TMPDIR=/tmp \
        timeout $(POWER_PROOF_SECONDS) yosys -q -l $(1)/yosys.log -c scripts/power_proof.tcl > $(1)/proof.log 2>&1; status=$$?; \
    grep -E "^(check power-equivalence|  (register only|unproven))" $(1)/proof.log | head -40; \
    grep -q "^check power-equivalence: " $(1)/proof.log \
        || echo "power-equivalence: no verdict (exit $$status), see $(1)/proof.log"; \
    [ $$status -eq 0 ] && grep -q "^check power-equivalence: PASS" $(1)/proof.log )

.PHONY: power-proof power-proof-cases
power-proof: $(LP_SOURCES)/design.json
	@$(call power_proof,$(POWER_PROOF_WORK)/release,$(GOLD_PROOF_RTL),$(LP_PROOF_RTL))

# A bad case is the power recovery's RTL with one patch of its own on top.
power_case = $(POWER_PROOF_WORK)/cases/$(1)
power_case_run = rm -rf $(power_case) && mkdir -p $(power_case) && cp -r $(LP_SOURCES)/rtl $(power_case)/ \
    && patch --batch --quiet --no-backup-if-mismatch -p1 -d $(power_case) < $(POWER_PROOF_CASES)/$(1).patch \
    && $(call power_proof,$(power_case)/proof,$(GOLD_PROOF_RTL),$(addprefix $(power_case)/,$(RELEASE_RTL)))

power-proof-cases: CASE_WORK := $(POWER_PROOF_WORK)/cases
power-proof-cases: $(LP_SOURCES)/design.json
	$(call expect,power-write-decode,$(call power_case_run,write_decode),power-equivalence)
	$(call expect,power-ctx-gate-swap,$(call power_case_run,ctx_gate_swap),power-equivalence)
