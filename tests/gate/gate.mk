# ============================================================================
# gate.mk -- netlist simulations in Icarus
# ============================================================================

BUILD      ?= build
GATE_PAIR  ?= $(BUILD)/dbf_pair/final.v
GATE_TOP   ?= $(BUILD)/dbf_top/final.v
GATE_DIR   := tests/gate
GATE_CASES := tests/cases/gate
GATE_FAIL  := $(GATE_DIR)/expect_fail.sh

.PHONY: gate gate-scan gate-reset gate-bist
gate: gate-scan gate-reset gate-bist

gate-scan:
	$(GATE_DIR)/scan.sh --pair $(GATE_PAIR) --top $(GATE_TOP)

gate-reset:
	$(GATE_DIR)/reset.sh --pair $(GATE_PAIR) --top $(GATE_TOP)

gate-bist:
	$(GATE_DIR)/bist.sh --pair $(GATE_PAIR) --top $(GATE_TOP)

# ----------------------------------------------------------------------------
# Bad cases, each of which must make its check fail
# ----------------------------------------------------------------------------

.PHONY: gate-cases gate-trace-cases gate-scan-break gate-reset-open gate-reset-never gate-bist-unreported
gate-cases: gate-trace-cases gate-scan-break gate-reset-open gate-reset-never gate-bist-unreported

# Chain tracer alone on small netlists, one good and three bad
gate-trace-cases:
	mkdir -p $(BUILD)/gate/trace
	python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_good.v --out $(BUILD)/gate/trace/good.txt
	grep -qx "chain 0 3 0" $(BUILD)/gate/trace/good.txt && grep -qx "chain 1 1 0" $(BUILD)/gate/trace/good.txt
	$(GATE_FAIL) $(GATE_CASES)/chains_good.v \
	  python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_good.v --limit 2 --out $(BUILD)/gate/trace/limit.txt
	$(GATE_FAIL) $(GATE_CASES)/chains_open.v \
	  python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_open.v --out $(BUILD)/gate/trace/open.txt
	$(GATE_FAIL) $(GATE_CASES)/chains_empty.v \
	  python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_empty.v --out $(BUILD)/gate/trace/empty.txt

gate-scan-break:
	$(GATE_FAIL) $(GATE_CASES)/scan_break.case \
	  $(GATE_DIR)/scan.sh --pair $(GATE_PAIR) --level pair --case $(GATE_CASES)/scan_break.case

gate-reset-open:
	$(GATE_FAIL) $(GATE_CASES)/reset_open.case \
	  $(GATE_DIR)/reset.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --case $(GATE_CASES)/reset_open.case

gate-reset-never:
	$(GATE_FAIL) $(GATE_CASES)/reset_never.case \
	  $(GATE_DIR)/reset.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --no-reset

gate-bist-unreported:
	$(GATE_FAIL) $(GATE_CASES)/bist_unreported.case \
	  $(GATE_DIR)/bist.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --case $(GATE_CASES)/bist_unreported.case
