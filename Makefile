# ============================================================================
# Makefile -- mazurka-dbf build, test and sign-off entry points
# ============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
THREADS  ?= 4
BUILD    := build
FLOW_DIR := $(CURDIR)/flow
export THREADS FLOW_DIR

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

PKG_RTL    := rtl/common/dbf_pkg.sv
COMMON_RTL := $(filter-out $(PKG_RTL),$(sort $(wildcard rtl/common/*.sv)))
PAIR_RTL   := $(PKG_RTL) $(COMMON_RTL) $(sort $(wildcard rtl/pair/*.sv))
TOP_RTL    := $(PAIR_RTL) $(sort $(wildcard rtl/top/*.sv))

# Content stamps: a stage reruns when the content of its inputs changes, not
# their dates. The stamp file is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "make ci | synth | pd | final | handoff | signoff | bench | model-check | unit | signoff-early"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/dbf_pair/synth.stamp: $(PAIR_RTL) flow/synth/synth.tcl flow/synth/abc.script FORCE
	$(stamp)

$(BUILD)/dbf_top/synth.stamp: $(TOP_RTL) flow/synth/synth.tcl flow/synth/abc.script FORCE
	$(stamp)

$(BUILD)/dbf_pair/synth.v: $(BUILD)/dbf_pair/synth.stamp
	TOP=dbf_pair OUT_DIR=$(@D) RTL_FILES="$(PAIR_RTL)" TMPDIR=/tmp \
	  yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl

$(BUILD)/dbf_top/synth.v: $(BUILD)/dbf_top/synth.stamp
	TOP=dbf_top OUT_DIR=$(@D) RTL_FILES="$(TOP_RTL)" BLACKBOX=dbf_pair TMPDIR=/tmp \
	  yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl

.PHONY: synth
synth: $(BUILD)/dbf_pair/synth.v $(BUILD)/dbf_top/synth.v

# ----------------------------------------------------------------------------
# Model, schedule and unit tests
# ----------------------------------------------------------------------------

.PHONY: model-check cases unit equiv
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py
	! $(PYTHON) model/schedule.py --inject hold > $(BUILD)/schedule_inject.log 2>&1

cases:
	$(PYTHON) model/gen_cases.py

unit:
	tests/unit/fft/run.sh
	tests/unit/pair/run.sh
	tests/unit/top/run.sh
	tests/unit/regs/run.sh
	tests/unit/bist/run.sh

# The restructured stream input against its plain RTL, and the bad case
equiv:
	tests/equiv/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: bench signoff-early
bench:
	signoff run signoff/dbf_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/dbf_pair.toml --only lock,design,bench --out $(BUILD)/signoff/bench_pair

signoff-early: $(BUILD)/dbf_pair/3_place.odb $(BUILD)/dbf_top/synth.v
	signoff run signoff/dbf_pair.toml --early $(BUILD)/dbf_pair/3_place.odb --out $(BUILD)/signoff/early_pair
	signoff run signoff/dbf_top.toml --early $(BUILD)/dbf_top/synth.v --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh

include flow/pd.mk
include tests/gate/gate.mk
include scripts/timing.mk

# ----------------------------------------------------------------------------
# Workload power and ratios
# ----------------------------------------------------------------------------

# Netlist bench of the three workloads, then power with each level's SPEF
.PHONY: power-ratios power-ratios-faults power-reports
power-ratios:
	tests/power/build.sh
	scripts/power_ratios.sh

power-ratios-faults:
	scripts/power_cases.sh

# The same runs, with the split of each workload by level and part and its
# power slot by slot
power-reports:
	tests/power/build.sh
	POWER_REPORTS=1 scripts/power_ratios.sh

# ----------------------------------------------------------------------------
# Bench faults
# ----------------------------------------------------------------------------

.PHONY: bench-faults
bench-faults:
	tests/unit/bench_faults/run.sh

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff:
	scripts/signoff.sh
