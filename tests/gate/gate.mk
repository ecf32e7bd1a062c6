# ============================================================================
# gate.mk -- netlist simulations in Icarus
# ============================================================================

BUILD       ?= build
GATE_PAIR   ?= $(BUILD)/dbf_pair/final.v
GATE_TOP    ?= $(BUILD)/dbf_top/final.v
GATE_OUT    ?= $(BUILD)/gate
GATE_JOBS   ?= 3
GATE_DIR    := tests/gate
GATE_CASES  := tests/cases/gate
GATE_FAIL   := $(GATE_DIR)/expect_fail.sh
GATE_FAULTS := bist_bank bist_fault bist_beam bist_slow_write bist_slow_write_wram bist_slow_write_beam \
               bist_complement

.PHONY: gate gate-scan gate-reset gate-watch gate-bist
gate: gate-scan gate-reset gate-watch gate-bist

gate-scan:
	$(GATE_DIR)/scan.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --out $(GATE_OUT)

gate-reset:
	$(GATE_DIR)/reset.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --out $(GATE_OUT)

# Fault planting of the BIST watcher, on one bank model
gate-watch:
	$(GATE_DIR)/watch.sh --out $(GATE_OUT)

# One clean run and one run per planted fault
gate-bist:
	$(GATE_DIR)/bist.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --out $(GATE_OUT) --jobs $(GATE_JOBS) \
	  $(foreach fault,$(GATE_FAULTS),--fault $(GATE_CASES)/$(fault).case)

# ----------------------------------------------------------------------------
# Bad cases, each of which must make its check fail
# ----------------------------------------------------------------------------

.PHONY: gate-cases gate-trace-cases gate-scan-break gate-reset-open gate-reset-never gate-bist-unreported \
        gate-bist-element gate-bist-idle gate-watch-no-hold
gate-cases: gate-trace-cases gate-scan-break gate-reset-open gate-reset-never gate-bist-unreported \
            gate-bist-element gate-bist-idle gate-watch-no-hold

# Chain tracer alone on small netlists, one good and three bad
gate-trace-cases:
	mkdir -p $(GATE_OUT)/trace
	python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_good.v --out $(GATE_OUT)/trace/good.txt
	grep -qx "chain 0 3 0" $(GATE_OUT)/trace/good.txt && grep -qx "chain 1 1 0" $(GATE_OUT)/trace/good.txt
	$(GATE_FAIL) $(GATE_CASES)/chains_good.v \
	  python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_good.v --limit 2 --out $(GATE_OUT)/trace/limit.txt
	$(GATE_FAIL) $(GATE_CASES)/chains_open.v \
	  python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_open.v --out $(GATE_OUT)/trace/open.txt
	$(GATE_FAIL) $(GATE_CASES)/chains_empty.v \
	  python3 $(GATE_DIR)/netlist.py chains $(GATE_CASES)/chains_empty.v --out $(GATE_OUT)/trace/empty.txt

gate-scan-break:
	$(GATE_FAIL) $(GATE_CASES)/scan_break.case \
	  $(GATE_DIR)/scan.sh --pair $(GATE_PAIR) --level pair --case $(GATE_CASES)/scan_break.case --out $(GATE_OUT)

gate-reset-open:
	$(GATE_FAIL) $(GATE_CASES)/reset_open.case \
	  $(GATE_DIR)/reset.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --case $(GATE_CASES)/reset_open.case \
	  --out $(GATE_OUT)

gate-reset-never:
	$(GATE_FAIL) $(GATE_CASES)/reset_never.case \
	  $(GATE_DIR)/reset.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --no-reset --out $(GATE_OUT)

gate-bist-unreported:
	$(GATE_FAIL) $(GATE_CASES)/bist_unreported.case \
	  $(GATE_DIR)/bist.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --case $(GATE_CASES)/bist_unreported.case \
	  --out $(GATE_OUT) --jobs $(GATE_JOBS)

# A stuck-at claimed for the checkerboard element alone
gate-bist-element:
	$(GATE_FAIL) $(GATE_CASES)/bist_element_claim.case \
	  $(GATE_DIR)/bist.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --fault $(GATE_CASES)/bist_element_claim.case \
	  --out $(GATE_OUT)/element --jobs $(GATE_JOBS)

# No BIST access reaches the partitions
gate-bist-idle:
	$(GATE_FAIL) $(GATE_CASES)/bist_idle_pair.case \
	  $(GATE_DIR)/bist.sh --pair $(GATE_PAIR) --top $(GATE_TOP) --case $(GATE_CASES)/bist_idle_pair.case \
	  --out $(GATE_OUT) --jobs $(GATE_JOBS)

gate-watch-no-hold:
	$(GATE_FAIL) $(GATE_CASES)/watch_no_hold.case $(GATE_DIR)/watch.sh --no-hold --out $(GATE_OUT)
