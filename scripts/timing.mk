# ============================================================================
# timing.mk -- flat timing, clock and outline report targets
# ============================================================================

# Run as: make -f scripts/timing.mk flat_timing|view_check|clock_report|outline_report|timing_faults
SHELL := /bin/bash

OPENROAD ?= openroad
KLAYOUT  ?= klayout
PYTHON   ?= python3

TIMING_OUT      ?= build/timing
TIMING_PAIR_DIR ?= build/dbf_pair
TIMING_TOP_DIR  ?= build/dbf_top
TIMING_STAGE    ?= final
TIMING_SESSIONS ?= 2

TIMING_PAIR_NETLIST ?= $(TIMING_PAIR_DIR)/final.v
TIMING_TOP_NETLIST  ?= $(TIMING_TOP_DIR)/final.v
# The final database of a level follows its last stage: the partition's
# hold stage, the top's second antenna stage
TIMING_PAIR_SPEF    ?= $(firstword $(wildcard $(TIMING_PAIR_DIR)/5_hold.spef) $(TIMING_PAIR_DIR)/5_route.spef)
TIMING_TOP_SPEF     ?= $(firstword $(wildcard $(TIMING_TOP_DIR)/5_ant.spef $(TIMING_TOP_DIR)/5_hold.spef) \
                         $(TIMING_TOP_DIR)/5_route.spef)
# Each corner reads its own extraction: maximum RC at slow, minimum RC at
# fast, named after the nominal SPEF unless given
TIMING_PAIR_SPEF_SLOW ?= $(TIMING_PAIR_SPEF:.spef=_max.spef)
TIMING_PAIR_SPEF_FAST ?= $(TIMING_PAIR_SPEF:.spef=_min.spef)
TIMING_TOP_SPEF_SLOW  ?= $(TIMING_TOP_SPEF:.spef=_max.spef)
TIMING_TOP_SPEF_FAST  ?= $(TIMING_TOP_SPEF:.spef=_min.spef)
TIMING_PAIR_SPEF_TYP  ?= $(TIMING_PAIR_SPEF)
TIMING_TOP_SPEF_TYP   ?= $(TIMING_TOP_SPEF)
TIMING_PAIR_ODB     ?= $(TIMING_PAIR_DIR)/$(TIMING_STAGE).odb
TIMING_TOP_ODB      ?= $(TIMING_TOP_DIR)/$(TIMING_STAGE).odb

FLAT_ENV  = FLAT_TOP_NETLIST=$(TIMING_TOP_NETLIST) FLAT_PAIR_NETLIST=$(TIMING_PAIR_NETLIST) \
            FLAT_TOP_SPEF_SLOW=$(TIMING_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(TIMING_TOP_SPEF_FAST) \
            FLAT_PAIR_SPEF_SLOW=$(TIMING_PAIR_SPEF_SLOW) FLAT_PAIR_SPEF_FAST=$(TIMING_PAIR_SPEF_FAST)
PAIR_CLOCK_ENV = CLOCK_LEVEL=dbf_pair CLOCK_ODB=$(TIMING_PAIR_ODB) CLOCK_SPEF=$(TIMING_PAIR_SPEF)
TOP_CLOCK_ENV  = CLOCK_LEVEL=dbf_top CLOCK_ODB=$(TIMING_TOP_ODB) CLOCK_SPEF=$(TIMING_TOP_SPEF) \
                 CLOCK_PAIR_DIR=$(TIMING_PAIR_DIR)
OUTLINE_ENV    = OUTLINE_PAIR_ODB=$(TIMING_PAIR_ODB) OUTLINE_TOP_ODB=$(TIMING_TOP_ODB)

TIMING_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TIMING_KIT_LEFS = $(TIMING_PLATFORM)/lef/sg13g2_tech.lef $(TIMING_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
IMAGE = $(KLAYOUT) -zz -r flow/lib/layout_image.py -rd lyp=$(TIMING_PLATFORM)/sg13g2.lyp

# Partition views and the extraction each was written from
TIMING_PAIR_VIEW_SLOW      ?= $(TIMING_PAIR_DIR)/dbf_pair_slow.lib
TIMING_PAIR_VIEW_TYP       ?= $(TIMING_PAIR_DIR)/dbf_pair_typ.lib
TIMING_PAIR_VIEW_FAST      ?= $(TIMING_PAIR_DIR)/dbf_pair_fast.lib
TIMING_PAIR_VIEW_SPEF_SLOW ?= $(TIMING_PAIR_DIR)/5_hold_max.spef
TIMING_PAIR_VIEW_SPEF_TYP  ?= $(TIMING_PAIR_DIR)/5_hold.spef
TIMING_PAIR_VIEW_SPEF_FAST ?= $(TIMING_PAIR_DIR)/5_hold_min.spef

VIEW_ARGS = --top-netlist $(TIMING_TOP_NETLIST) --pair-netlist $(TIMING_PAIR_NETLIST) \
            --top-spef slow=$(TIMING_TOP_SPEF_SLOW) typ=$(TIMING_TOP_SPEF_TYP) fast=$(TIMING_TOP_SPEF_FAST) \
            --pair-spef slow=$(TIMING_PAIR_SPEF_SLOW) typ=$(TIMING_PAIR_SPEF_TYP) fast=$(TIMING_PAIR_SPEF_FAST) \
            --view-spef slow=$(TIMING_PAIR_VIEW_SPEF_SLOW) typ=$(TIMING_PAIR_VIEW_SPEF_TYP) \
                        fast=$(TIMING_PAIR_VIEW_SPEF_FAST) \
            --view slow=$(TIMING_PAIR_VIEW_SLOW) typ=$(TIMING_PAIR_VIEW_TYP) fast=$(TIMING_PAIR_VIEW_FAST)

FAULT_DIR = $(TIMING_OUT)/faults
CASES     = tests/cases/timing

.PHONY: timing_reports timing_faults flat_timing flat_timing_fault clock_report clock_report_fault \
        outline_report outline_report_fault layout_images layout_image_fault view_check view_check_fault

timing_reports: outline_report clock_report flat_timing view_check

timing_faults: outline_report_fault clock_report_fault flat_timing_fault view_check_fault layout_image_fault

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flat_timing:
	FLAT_OUT=$(TIMING_OUT)/flat $(FLAT_ENV) scripts/flat_timing.sh -j $(TIMING_SESSIONS)

# Partition views against the partition netlist at slow, typ and fast, with
# the top's clock on the partition pin
view_check:
	$(PYTHON) scripts/view_check.py --out $(TIMING_OUT)/view --jobs $(TIMING_SESSIONS) $(VIEW_ARGS)

# One corner a session, both levels, the four sessions side by side; every
# one must end before the verdict.
clock_report:
	@mkdir -p $(TIMING_OUT)/clock
	@status=0; sessions=""; \
	for corner in slow fast; do \
	  for level in dbf_pair dbf_top; do \
	    if [ $$level = dbf_pair ]; then env="$(PAIR_CLOCK_ENV)"; else env="$(TOP_CLOCK_ENV)"; fi; \
	    log=$(TIMING_OUT)/clock/$${level}_$$corner.log; \
	    env $$env CLOCK_CORNER=$$corner $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $$log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in slow fast; do \
	  for level in dbf_pair dbf_top; do \
	    grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components' $(TIMING_OUT)/clock/$${level}_$$corner.log; \
	  done; \
	done; \
	exit $$status

outline_report:
	@mkdir -p $(TIMING_OUT)
	$(OUTLINE_ENV) $(OPENROAD) -no_init -exit scripts/outline_report.tcl > $(TIMING_OUT)/outline.log 2>&1; \
	  status=$$?; grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components' $(TIMING_OUT)/outline.log; \
	  exit $$status

# Placed pictures of both levels, drawn as the flow draws them
layout_images:
	@mkdir -p $(TIMING_OUT)
	$(IMAGE) -rd def=$(TIMING_PAIR_DIR)/3_place.def -rd lefs="$(TIMING_KIT_LEFS)" -rd out=$(TIMING_OUT)/pair_place.png
	$(IMAGE) -rd def=$(TIMING_TOP_DIR)/3_place.def -rd lefs="$(TIMING_KIT_LEFS) $(TIMING_PAIR_DIR)/dbf_pair.lef" \
	  -rd out=$(TIMING_OUT)/top_place.png

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A case passes when the check exits non-zero and prints the expected line:
# name, expected line, command.
define expect_failure
	@echo "case $(1)"; \
	if $(3) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "  check missed $(1): it passed"; exit 1; \
	fi; \
	if ! grep -m 1 -E '$(2)' $(FAULT_DIR)/$(1).log | sed 's/^/  /'; then \
	  echo "  check missed $(1): no line matching '$(2)', see $(FAULT_DIR)/$(1).log"; exit 1; \
	fi
endef

FLAT_CASE = FLAT_MODE=func FLAT_CORNER=slow $(FLAT_ENV)

flat_timing_fault:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,flat_missing_netlist,^ERROR cannot read, \
	  $(FLAT_CASE) FLAT_TOP_NETLIST=$(CASES)/absent.v sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_broken_sdc,^ERROR cannot read .*broken_create_clock, \
	  $(FLAT_CASE) FLAT_EXTRA_SDC=$(CASES)/broken_create_clock.sdc FLAT_REPORT=$(FAULT_DIR)/flat_broken_sdc.rpt \
	  sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_tight_clock,^FAIL  setup WNS -, \
	  $(FLAT_CASE) FLAT_EXTRA_SDC=$(CASES)/core_clock_3ns.sdc FLAT_REPORT=$(FAULT_DIR)/flat_tight_clock.rpt \
	  sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_open_clock,^FAIL  [1-9][0-9]* unconstrained endpoints, \
	  $(FLAT_CASE) FLAT_EXTRA_SDC=$(CASES)/open_axil_clock.sdc FLAT_REPORT=$(FAULT_DIR)/flat_open_clock.rpt \
	  sta -no_init -exit scripts/flat_timing.tcl)
	$(PYTHON) $(CASES)/thin_spef.py $(TIMING_PAIR_SPEF_SLOW) $(FAULT_DIR)/thin_pair.spef
	$(call expect_failure,flat_thin_spef,^FAIL  [0-9]+ loaded drivers without full parasitics, \
	  $(FLAT_CASE) FLAT_PAIR_SPEF_SLOW=$(FAULT_DIR)/thin_pair.spef FLAT_REPORT=$(FAULT_DIR)/flat_thin_spef.rpt \
	  sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_missing_spef,^ERROR cannot read .*absent_max.spef, \
	  $(FLAT_CASE) FLAT_TOP_SPEF_SLOW=$(CASES)/absent_max.spef sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_unset_spef,^ERROR FLAT_PAIR_SPEF_FAST is not set, \
	  $(FLAT_CASE) FLAT_CORNER=fast FLAT_PAIR_SPEF_FAST= sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_nominal_spef,^ERROR FLAT_TOP_SPEF names one extraction, \
	  $(FLAT_CASE) FLAT_TOP_SPEF=$(TIMING_TOP_SPEF) sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_boundary_path,^FAIL  setup: [0-9]+ endpoints fail across the partition boundary, \
	  $(FLAT_CASE) FLAT_EXTRA_SDC=$(CASES)/boundary_max_delay.sdc FLAT_REPORT=$(FAULT_DIR)/flat_boundary_path.rpt \
	  sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_idle_reference,^FAIL  scan_clk reaches no register of the top, \
	  $(FLAT_CASE) FLAT_EXTRA_SDC=$(CASES)/idle_scan_reference.sdc FLAT_REPORT=$(FAULT_DIR)/flat_idle_reference.rpt \
	  sta -no_init -exit scripts/flat_timing.tcl)

# A view whose margin moved off its database, one padded past the pessimism
# limit, one whose input margins forget the data slew (an ideal data edge,
# as the views were written up to run R25b), and a view that is not there
view_check_fault:
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) $(CASES)/shift_view.py $(TIMING_PAIR_VIEW_TYP) $(FAULT_DIR)/view_shifted_typ.lib ctl_plan -0.2 \
	  > $(FAULT_DIR)/view_shifted_make.log 2>&1
	$(call expect_failure,view_shifted_margin,^FAIL  typ: ctl_plan rise setup: .* does not reproduce, \
	  $(PYTHON) scripts/view_check.py --out $(FAULT_DIR)/view_shifted --corners typ --jobs $(TIMING_SESSIONS) $(VIEW_ARGS) \
	  --view typ=$(FAULT_DIR)/view_shifted_typ.lib)
	$(PYTHON) $(CASES)/shift_view.py $(TIMING_PAIR_VIEW_TYP) $(FAULT_DIR)/view_padded_typ.lib ctl_plan 0.2 hold \
	  > $(FAULT_DIR)/view_padded_make.log 2>&1
	$(call expect_failure,view_padded_margin,^FAIL  typ: the view is pessimistic by more than, \
	  $(PYTHON) scripts/view_check.py --out $(FAULT_DIR)/view_padded --corners typ --jobs $(TIMING_SESSIONS) $(VIEW_ARGS) \
	  --view typ=$(FAULT_DIR)/view_padded_typ.lib)
	$(PYTHON) $(CASES)/ideal_edge_view.py $(TIMING_PAIR_VIEW_TYP) $(FAULT_DIR)/view_ideal_edge_typ.lib \
	  > $(FAULT_DIR)/view_ideal_edge_make.log 2>&1
	$(call expect_failure,view_ideal_edge,^FAIL  typ: the view is optimistic by more than .* .scan_in setup, \
	  $(PYTHON) scripts/view_check.py --out $(FAULT_DIR)/view_ideal_edge --corners typ --jobs $(TIMING_SESSIONS) $(VIEW_ARGS) \
	  --view typ=$(FAULT_DIR)/view_ideal_edge_typ.lib)
	$(call expect_failure,view_missing,^ERROR cannot read .*absent_typ.lib, \
	  $(PYTHON) scripts/view_check.py --out $(FAULT_DIR)/view_missing --corners typ $(VIEW_ARGS) \
	  --view typ=$(CASES)/absent_typ.lib)

clock_report_fault:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,clock_no_tree,^FAIL  no clock tree, \
	  $(PAIR_CLOCK_ENV) CLOCK_ODB=$(TIMING_PAIR_DIR)/3_place.odb CLOCK_CORNER=slow \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)
	for fault in lost_gate lost_sram; do \
	  FAULT=$$fault FAULT_IN=$(TIMING_PAIR_ODB) FAULT_OUT=$(FAULT_DIR)/clock_$$fault.odb \
	    $(OPENROAD) -no_init -exit $(CASES)/clock_fault.tcl > $(FAULT_DIR)/clock_$${fault}_make.log 2>&1 || exit 1; \
	done
	$(call expect_failure,clock_lost_gate,^FAIL  clock gate .* not found, \
	  $(PAIR_CLOCK_ENV) CLOCK_ODB=$(FAULT_DIR)/clock_lost_gate.odb CLOCK_CORNER=slow \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)
	$(call expect_failure,clock_lost_sram,^FAIL  SRAM .* not found, \
	  $(PAIR_CLOCK_ENV) CLOCK_ODB=$(FAULT_DIR)/clock_lost_sram.odb CLOCK_CORNER=slow \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)
	$(call expect_failure,clock_tight_clock,^FAIL  SRAM .* read slack -, \
	  $(PAIR_CLOCK_ENV) CLOCK_EXTRA_SDC=$(CASES)/core_clock_3ns.sdc CLOCK_CORNER=slow \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)
	@mkdir -p $(FAULT_DIR)/clock_no_tree_arc
	ln -sf $(abspath $(TIMING_PAIR_DIR))/dbf_pair.lef $(FAULT_DIR)/clock_no_tree_arc/dbf_pair.lef
	$(PYTHON) $(CASES)/drop_tree_arc.py $(TIMING_PAIR_VIEW_SLOW) $(FAULT_DIR)/clock_no_tree_arc/dbf_pair_slow.lib \
	  > $(FAULT_DIR)/clock_no_tree_arc_make.log 2>&1
	$(call expect_failure,clock_no_tree_arc,^FAIL  partition view dbf_pair_slow.lib: no max_clock_tree_path arc on clk, \
	  $(TOP_CLOCK_ENV) CLOCK_PAIR_DIR=$(FAULT_DIR)/clock_no_tree_arc CLOCK_CORNER=slow \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)

outline_report_fault:
	@mkdir -p $(FAULT_DIR)
	FAULT=wide_channel FAULT_IN=$(TIMING_TOP_ODB) FAULT_OUT=$(FAULT_DIR)/outline_wide_channel.odb \
	  $(OPENROAD) -no_init -exit $(CASES)/outline_fault.tcl > $(FAULT_DIR)/outline_wide_channel_make.log 2>&1
	FAULT=narrow_core FAULT_IN=$(TIMING_PAIR_ODB) FAULT_OUT=$(FAULT_DIR)/outline_narrow_core.odb \
	  $(OPENROAD) -no_init -exit $(CASES)/outline_fault.tcl > $(FAULT_DIR)/outline_narrow_core_make.log 2>&1
	$(call expect_failure,outline_wide_channel,^FAIL  left channel, \
	  $(OUTLINE_ENV) OUTLINE_TOP_ODB=$(FAULT_DIR)/outline_wide_channel.odb \
	  $(OPENROAD) -no_init -exit scripts/outline_report.tcl)
	$(call expect_failure,outline_narrow_core,^FAIL  partition aspect ratio, \
	  $(OUTLINE_ENV) OUTLINE_PAIR_ODB=$(FAULT_DIR)/outline_narrow_core.odb \
	  $(OPENROAD) -no_init -exit scripts/outline_report.tcl)

# The top drawn without the partition abstract must stop, not leave the
# partitions out
layout_image_fault:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,image_without_partition,no layout for dbf_pair, \
	  $(IMAGE) -rd def=$(TIMING_TOP_DIR)/3_place.def -rd lefs="$(TIMING_KIT_LEFS)" -rd out=$(FAULT_DIR)/top_place.png)
