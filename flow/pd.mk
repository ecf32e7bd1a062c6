# ============================================================================
# pd.mk -- physical design targets from floorplan to GDS
# ============================================================================

THREADS  ?= 4
OPENROAD ?= openroad
KLAYOUT  ?= klayout
PD_BUILD ?= build

PAIR_NETLIST ?= build/dbf_pair/synth.v
PAIR_SDC     ?= constraints/dbf_pair/func.sdc
PAIR_OUT     ?= $(PD_BUILD)/dbf_pair
TOP_NETLIST  ?= build/dbf_top/synth.v
TOP_SDC      ?= constraints/dbf_top/func.sdc
TOP_OUT      ?= $(PD_BUILD)/dbf_top

# Stage whose database gives the partition views: final for hand-off and the
# top's tree and route, 3_place to floorplan the top before the partition is
# routed.
PAIR_ABSTRACT ?= final

PD_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PD_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PD_LIB      = flow/lib/common.tcl

PAIR_ENV = PD_OUT=$(abspath $(PAIR_OUT)) PD_NETLIST=$(abspath $(PAIR_NETLIST)) \
           PD_SDC=$(abspath $(PAIR_SDC)) THREADS=$(THREADS)
TOP_ENV  = PD_OUT=$(abspath $(TOP_OUT)) PD_NETLIST=$(abspath $(TOP_NETLIST)) \
           PD_SDC=$(abspath $(TOP_SDC)) PD_PAIR_DIR=$(abspath $(PAIR_OUT)) THREADS=$(THREADS)

PD_RUN = $(OPENROAD) -no_init -exit -log

PD_LEFS = $(PD_PLATFORM)/lef/sg13g2_tech.lef $(PD_PLATFORM)/lef/sg13g2_stdcell.lef \
          $(PD_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
          $(PD_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

PAIR_VIEWS = $(PAIR_OUT)/dbf_pair.lef $(foreach corner,slow typ fast,$(PAIR_OUT)/dbf_pair_$(corner).lib)

.PHONY: pd final dbf_pair_floorplan dbf_pair_place dbf_pair_clock dbf_pair_route dbf_pair_eco dbf_pair_final \
        dbf_pair_abstract dbf_pair_image dbf_top_floorplan dbf_top_place dbf_top_clock dbf_top_route dbf_top_eco \
        dbf_top_final dbf_top_image check_floorplan check_floorplan_fault

pd: dbf_pair_image dbf_pair_abstract dbf_top_image

final: dbf_pair_final dbf_top_final

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

dbf_pair_floorplan: $(PAIR_OUT)/2_floorplan.odb
dbf_pair_place:     $(PAIR_OUT)/3_place.odb
dbf_pair_clock:     $(PAIR_OUT)/4_cts.odb
dbf_pair_route:     $(PAIR_OUT)/5_route.odb
dbf_pair_eco:       $(PAIR_OUT)/5_eco.odb
dbf_pair_final:     $(PAIR_OUT)/final.gds $(PAIR_OUT)/route.png $(PAIR_VIEWS)
dbf_pair_abstract:  $(PAIR_VIEWS)
dbf_pair_image:     $(PAIR_OUT)/place.png

# Each stage follows a content stamp of its inputs, so a stage reruns only
# when what it reads has changed.
$(PAIR_OUT)/2_floorplan.stamp: $(PAIR_NETLIST) $(PAIR_SDC) $(PD_LIB) flow/dbf_pair/setup.tcl \
                               flow/dbf_pair/floorplan.tcl flow/dbf_pair/pdn.tcl FORCE
	$(stamp)

$(PAIR_OUT)/3_place.stamp: $(PAIR_OUT)/2_floorplan.stamp flow/dbf_pair/place.tcl FORCE
	$(stamp)

$(PAIR_OUT)/4_cts.stamp: $(PAIR_OUT)/3_place.stamp flow/dbf_pair/scan.tcl flow/dbf_pair/clock.tcl FORCE
	$(stamp)

$(PAIR_OUT)/5_route.stamp: $(PAIR_OUT)/4_cts.stamp flow/dbf_pair/route.tcl flow/lib/edge_diodes.tcl FORCE
	$(stamp)

# Three rounds of repair on extracted parasitics: each catches what the
# round before gave back with its new routes and buffers.
$(PAIR_OUT)/5_eco1.stamp: $(PAIR_OUT)/5_route.stamp flow/dbf_pair/eco.tcl flow/lib/eco.tcl \
                          flow/lib/electrical.tcl flow/lib/extract.tcl flow/lib/edge_diodes.tcl FORCE
	$(stamp)

# The second round repairs hold under the shift mode's constraints, and the
# third checks and repairs the func mode again after it.
$(PAIR_OUT)/5_eco2.stamp: $(PAIR_OUT)/5_eco1.stamp constraints/dbf_pair/shift.sdc FORCE
	$(stamp)

$(PAIR_OUT)/5_eco.stamp: $(PAIR_OUT)/5_eco2.stamp FORCE
	$(stamp)

# Slow drivers on setup paths, electrical limits and clock leaves, as at the
# top (flow/lib/fix_eco.tcl): the rounds repair setup by sizing and
# buffering from the worst endpoint and can stop on a path whose gates
# drive long routes. In run R44 a detour of 432 um between two gates 83 um
# apart left an sg13g2_nand2_1 on 0.209 pF with 2.06 ns of slew on the bank
# address path, setup -0.168 ns after the third round.
$(PAIR_OUT)/5_fix.stamp: $(PAIR_OUT)/5_eco.stamp flow/lib/fix_eco.tcl flow/lib/electrical.tcl \
                          flow/lib/strap_halo.tcl FORCE
	$(stamp)

# A diode beside each pin that check_antennas finds over the ratio on the
# fix stage's routes (flow/lib/hold_eco.tcl, antenna mode): the fix stage
# routes its nets again and repairs no antenna. In run R44 the detoured
# net above reached 294 against 200 at the gate that it drives.
$(PAIR_OUT)/5_ant.stamp: $(PAIR_OUT)/5_fix.stamp flow/lib/hold_eco.tcl flow/lib/edge_diodes.tcl FORCE
	$(stamp)

# Delay cells at the hold misses that the rounds leave
$(PAIR_OUT)/5_hold.stamp: $(PAIR_OUT)/5_ant.stamp flow/lib/hold_eco.tcl flow/lib/electrical.tcl \
                           flow/lib/strap_halo.tcl flow/lib/edge_diodes.tcl FORCE
	$(stamp)

$(PAIR_OUT)/final.stamp: $(PAIR_OUT)/5_hold.stamp flow/dbf_pair/finish.tcl FORCE
	$(stamp)

$(PAIR_OUT)/abstract.stamp: $(PAIR_OUT)/$(PAIR_ABSTRACT).stamp flow/dbf_pair/abstract.tcl \
                            flow/lib/timing_view.tcl FORCE
	$(stamp)

$(PAIR_OUT)/2_floorplan.odb: $(PAIR_OUT)/2_floorplan.stamp
	mkdir -p $(@D)
	$(PAIR_ENV) $(PD_RUN) $(PAIR_OUT)/2_floorplan.log flow/dbf_pair/floorplan.tcl

$(PAIR_OUT)/3_place.odb: $(PAIR_OUT)/3_place.stamp $(PAIR_OUT)/2_floorplan.odb
	$(PAIR_ENV) $(PD_RUN) $(PAIR_OUT)/3_place.log flow/dbf_pair/place.tcl

$(PAIR_OUT)/4_cts.odb: $(PAIR_OUT)/4_cts.stamp $(PAIR_OUT)/3_place.odb
	$(PAIR_ENV) $(PD_RUN) $(PAIR_OUT)/4_cts.log flow/dbf_pair/clock.tcl

$(PAIR_OUT)/5_route.odb: $(PAIR_OUT)/5_route.stamp $(PAIR_OUT)/4_cts.odb
	$(PAIR_ENV) $(PD_RUN) $(PAIR_OUT)/5_route.log flow/dbf_pair/route.tcl

# Nominal, maximum and minimum RC of the routed partition, in a session of
# its own. It follows the content of its script, as the stages do, so that a
# checkout that only touches the script's date extracts nothing again.
$(PAIR_OUT)/extract.stamp: flow/lib/extract.tcl FORCE
	$(stamp)

$(PAIR_OUT)/5_route_max.spef: $(PAIR_OUT)/5_route.odb $(PAIR_OUT)/extract.stamp
	PD_SETUP=flow/dbf_pair/setup.tcl PD_STAGE=5_route $(PAIR_ENV) $(PD_RUN) $(PAIR_OUT)/5_route_extract.log \
	  flow/lib/extract.tcl

$(PAIR_OUT)/5_eco1.odb: $(PAIR_OUT)/5_eco1.stamp $(PAIR_OUT)/5_route.odb $(PAIR_OUT)/5_route_max.spef
	$(PAIR_ENV) PD_ECO_IN=5_route PD_ECO_OUT=5_eco1 $(PD_RUN) $(PAIR_OUT)/5_eco1.log flow/dbf_pair/eco.tcl

$(PAIR_OUT)/5_eco2.odb: $(PAIR_OUT)/5_eco2.stamp $(PAIR_OUT)/5_eco1.odb
	$(PAIR_ENV) PD_SDC=$(abspath constraints/dbf_pair/shift.sdc) PD_ECO_IN=5_eco1 PD_ECO_OUT=5_eco2 \
	  $(PD_RUN) $(PAIR_OUT)/5_eco2.log flow/dbf_pair/eco.tcl

$(PAIR_OUT)/5_eco.odb: $(PAIR_OUT)/5_eco.stamp $(PAIR_OUT)/5_eco2.odb
	$(PAIR_ENV) PD_ECO_IN=5_eco2 PD_ECO_OUT=5_eco $(PD_RUN) $(PAIR_OUT)/5_eco.log flow/dbf_pair/eco.tcl

$(PAIR_OUT)/5_fix.odb: $(PAIR_OUT)/5_fix.stamp $(PAIR_OUT)/5_eco.odb
	PD_SETUP=flow/dbf_pair/setup.tcl $(PAIR_ENV) PD_ECO_IN=5_eco PD_ECO_OUT=5_fix \
	  $(PD_RUN) $(PAIR_OUT)/5_fix.log flow/lib/fix_eco.tcl

$(PAIR_OUT)/5_ant.odb: $(PAIR_OUT)/5_ant.stamp $(PAIR_OUT)/5_fix.odb
	PD_SETUP=flow/dbf_pair/setup.tcl $(PAIR_ENV) PD_ECO_IN=5_fix PD_ECO_OUT=5_ant PD_ECO_MODE=antenna \
	  $(PD_RUN) $(PAIR_OUT)/5_ant.log flow/lib/hold_eco.tcl

$(PAIR_OUT)/5_hold.odb: $(PAIR_OUT)/5_hold.stamp $(PAIR_OUT)/5_ant.odb
	PD_SETUP=flow/dbf_pair/setup.tcl $(PAIR_ENV) PD_ECO_IN=5_ant PD_ECO_OUT=5_hold \
	  $(PD_RUN) $(PAIR_OUT)/5_hold.log flow/lib/hold_eco.tcl

$(PAIR_OUT)/final.gds: $(PAIR_OUT)/final.stamp $(PAIR_OUT)/5_hold.odb
	$(PAIR_ENV) KLAYOUT=$(KLAYOUT) $(PD_RUN) $(PAIR_OUT)/final.log flow/dbf_pair/finish.tcl

$(PAIR_OUT)/final.odb: $(PAIR_OUT)/final.gds

$(PAIR_OUT)/5_hold.spef $(PAIR_OUT)/5_hold_max.spef $(PAIR_OUT)/5_hold_min.spef: $(PAIR_OUT)/5_hold.odb

# One corner a session, each timed on the extraction that sign-off uses
# there. A view of the placed partition takes placement estimates.
PAIR_VIEW_SPEF_slow = $(PAIR_OUT)/5_hold_max.spef
PAIR_VIEW_SPEF_typ  = $(PAIR_OUT)/5_hold.spef
PAIR_VIEW_SPEF_fast = $(PAIR_OUT)/5_hold_min.spef
PAIR_VIEW_ROUTED    = $(filter-out 3_place 4_cts,$(PAIR_ABSTRACT))

.SECONDEXPANSION:
$(PAIR_OUT)/dbf_pair_%.lib: $(PAIR_OUT)/abstract.stamp $(PAIR_OUT)/$(PAIR_ABSTRACT).odb \
                            $$(if $(PAIR_VIEW_ROUTED),$$(PAIR_VIEW_SPEF_$$*))
	$(PAIR_ENV) PD_CORNERS=$* PD_ABSTRACT_STAGE=$(PAIR_ABSTRACT) \
	  PD_VIEW_SPEF=$(if $(PAIR_VIEW_ROUTED),$(abspath $(PAIR_VIEW_SPEF_$*))) \
	  $(PD_RUN) $(PAIR_OUT)/abstract_$*.log flow/dbf_pair/abstract.tcl

$(PAIR_OUT)/dbf_pair.lef: $(PAIR_OUT)/dbf_pair_slow.lib

$(PAIR_OUT)/place.png: $(PAIR_OUT)/3_place.odb flow/lib/layout_image.py
	$(KLAYOUT) -zz -r flow/lib/layout_image.py -rd def=$(PAIR_OUT)/3_place.def \
	  -rd lefs="$(PD_LEFS)" -rd lyp=$(PD_PLATFORM)/sg13g2.lyp -rd out=$@

# Drawn from the GDS, which holds the macros' and cells' own layout
$(PAIR_OUT)/route.png: $(PAIR_OUT)/final.gds flow/lib/layout_image.py
	$(KLAYOUT) -zz -r flow/lib/layout_image.py -rd def=$(PAIR_OUT)/final.gds \
	  -rd lefs="" -rd lyp=$(PD_PLATFORM)/sg13g2.lyp -rd out=$@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

dbf_top_floorplan: $(TOP_OUT)/2_floorplan.odb
dbf_top_place:     $(TOP_OUT)/3_place.odb
dbf_top_clock:     $(TOP_OUT)/4_cts.odb
dbf_top_route:     $(TOP_OUT)/5_route.odb
dbf_top_eco:       $(TOP_OUT)/5_eco2.odb
dbf_top_final:     $(TOP_OUT)/final.gds $(TOP_OUT)/route.png
dbf_top_image:     $(TOP_OUT)/place.png

$(TOP_OUT)/2_floorplan.stamp: $(TOP_NETLIST) $(TOP_SDC) $(PAIR_VIEWS) $(PD_LIB) flow/dbf_top/setup.tcl \
                              flow/dbf_top/floorplan.tcl flow/dbf_top/pdn.tcl FORCE
	$(stamp)

$(TOP_OUT)/3_place.stamp: $(TOP_OUT)/2_floorplan.stamp flow/dbf_top/place.tcl FORCE
	$(stamp)

$(TOP_OUT)/4_cts.stamp: $(TOP_OUT)/3_place.stamp flow/dbf_top/scan.tcl flow/dbf_top/clock.tcl FORCE
	$(stamp)

$(TOP_OUT)/5_route.stamp: $(TOP_OUT)/4_cts.stamp flow/dbf_top/route.tcl flow/lib/layer_rc.tcl \
                           flow/lib/edge_diodes.tcl FORCE
	$(stamp)

$(TOP_OUT)/5_eco1.stamp: $(TOP_OUT)/5_route.stamp flow/dbf_top/eco.tcl flow/lib/eco.tcl \
                         flow/lib/electrical.tcl flow/lib/extract.tcl flow/lib/edge_diodes.tcl FORCE
	$(stamp)

# One repair round in func, then delay cells at the hold misses of shift
# and of func. A second round of repair routed in place stalled over the
# inner banks (R13), and what the third round repaired in R11 and R12 was
# the stream input's port paths, which it could not mend.
$(TOP_OUT)/5_eco2.stamp: $(TOP_OUT)/5_eco1.stamp flow/lib/hold_eco.tcl flow/lib/electrical.tcl \
                         flow/lib/strap_halo.tcl flow/lib/edge_diodes.tcl constraints/dbf_top/shift.sdc FORCE
	$(stamp)

$(TOP_OUT)/5_hold.stamp: $(TOP_OUT)/5_eco2.stamp FORCE
	$(stamp)

# Diodes at the pins over the antenna ratio, in a session of their own,
# twice: a new route can run another net long (R15c). Then the last
# electrical, clock-leaf and port-buffer fixes, whose new routes get a last
# antenna stage.
$(TOP_OUT)/5_ant1.stamp: $(TOP_OUT)/5_hold.stamp FORCE
	$(stamp)

$(TOP_OUT)/5_ant2.stamp: $(TOP_OUT)/5_ant1.stamp FORCE
	$(stamp)

$(TOP_OUT)/5_fix.stamp: $(TOP_OUT)/5_ant2.stamp flow/lib/fix_eco.tcl flow/lib/strap_halo.tcl FORCE
	$(stamp)

# A last hold stage on the fix stage's routes, with setup repaired by sizing
# first. The antenna stages route in place and repair no timing: in run R19
# the first one took the top from +0.124 ns of setup and +0.030 ns of hold
# to -0.009 ns and -0.026 ns (a scan-data flop's hold and a multiplier
# endpoint's setup), and the fix stage left them so.
$(TOP_OUT)/5_hold2.stamp: $(TOP_OUT)/5_fix.stamp FORCE
	$(stamp)

# Later clocks at the registers of the setup misses that the last hold
# stage leaves, where their own paths have the slack (flow/lib/skew_eco.tcl).
# It keeps hold at their data inputs; a scan data input that a later clock
# leaves short gets its delay cell in the shift-mode hold stage below (in
# run R44, u_clock_root/pair_enable[3]/SCD at -0.032 ns).
$(TOP_OUT)/5_skew.stamp: $(TOP_OUT)/5_hold2.stamp flow/lib/skew_eco.tcl flow/lib/strap_halo.tcl FORCE
	$(stamp)

# Shift-mode hold on the last routes. The stages after the second ECO round
# repair func alone, and the fix stage's clock-leaf fixes move the clocks
# that the port budgets refer to: in run R25 shift-mode hold at the fast
# corner went from +0.025 ns after the second antenna stage to -0.011 ns
# after the fix stage (flow extraction), and sign-off found 25 AXI-Lite
# input endpoints short by up to 0.062 ns. This stage reads the SDC after
# the parasitics, as sign-off picks the budgets' reference (see
# flow/lib/hold_eco.tcl).
$(TOP_OUT)/5_shift.stamp: $(TOP_OUT)/5_skew.stamp constraints/dbf_top/shift.sdc FORCE
	$(stamp)

$(TOP_OUT)/5_ant.stamp: $(TOP_OUT)/5_shift.stamp FORCE
	$(stamp)

$(TOP_OUT)/final.stamp: $(TOP_OUT)/5_ant.stamp $(PAIR_OUT)/final.stamp flow/dbf_top/finish.tcl FORCE
	$(stamp)

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.stamp
	mkdir -p $(@D)
	$(TOP_ENV) $(PD_RUN) $(TOP_OUT)/2_floorplan.log flow/dbf_top/floorplan.tcl

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_place.stamp $(TOP_OUT)/2_floorplan.odb
	$(TOP_ENV) $(PD_RUN) $(TOP_OUT)/3_place.log flow/dbf_top/place.tcl

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/4_cts.stamp $(TOP_OUT)/3_place.odb
	$(TOP_ENV) $(PD_RUN) $(TOP_OUT)/4_cts.log flow/dbf_top/clock.tcl

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/5_route.stamp $(TOP_OUT)/4_cts.odb
	$(TOP_ENV) $(PD_RUN) $(TOP_OUT)/5_route.log flow/dbf_top/route.tcl

$(TOP_OUT)/extract.stamp: flow/lib/extract.tcl FORCE
	$(stamp)

$(TOP_OUT)/5_route_max.spef: $(TOP_OUT)/5_route.odb $(TOP_OUT)/extract.stamp
	PD_SETUP=flow/dbf_top/setup.tcl PD_STAGE=5_route $(TOP_ENV) $(PD_RUN) $(TOP_OUT)/5_route_extract.log \
	  flow/lib/extract.tcl

$(TOP_OUT)/5_eco1.odb: $(TOP_OUT)/5_eco1.stamp $(TOP_OUT)/5_route.odb $(TOP_OUT)/5_route_max.spef
	$(TOP_ENV) PD_ECO_IN=5_route PD_ECO_OUT=5_eco1 $(PD_RUN) $(TOP_OUT)/5_eco1.log flow/dbf_top/eco.tcl

$(TOP_OUT)/5_eco2.odb: $(TOP_OUT)/5_eco2.stamp $(TOP_OUT)/5_eco1.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_SDC=$(abspath constraints/dbf_top/shift.sdc) \
	  PD_ECO_IN=5_eco1 PD_ECO_OUT=5_eco2 $(PD_RUN) $(TOP_OUT)/5_eco2.log flow/lib/hold_eco.tcl

$(TOP_OUT)/5_hold.odb: $(TOP_OUT)/5_hold.stamp $(TOP_OUT)/5_eco2.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_eco2 PD_ECO_OUT=5_hold PD_HOLD_SETUP=0.05 \
	  $(PD_RUN) $(TOP_OUT)/5_hold.log flow/lib/hold_eco.tcl

$(TOP_OUT)/5_ant1.odb: $(TOP_OUT)/5_ant1.stamp $(TOP_OUT)/5_hold.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_hold PD_ECO_OUT=5_ant1 PD_ECO_MODE=antenna \
	  $(PD_RUN) $(TOP_OUT)/5_ant1.log flow/lib/hold_eco.tcl

$(TOP_OUT)/5_ant2.odb: $(TOP_OUT)/5_ant2.stamp $(TOP_OUT)/5_ant1.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_ant1 PD_ECO_OUT=5_ant2 PD_ECO_MODE=antenna \
	  $(PD_RUN) $(TOP_OUT)/5_ant2.log flow/lib/hold_eco.tcl

$(TOP_OUT)/5_fix.odb: $(TOP_OUT)/5_fix.stamp $(TOP_OUT)/5_ant2.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_ant2 PD_ECO_OUT=5_fix PD_FIX_PORTS=m_axis_tready \
	  $(PD_RUN) $(TOP_OUT)/5_fix.log flow/lib/fix_eco.tcl

$(TOP_OUT)/5_hold2.odb: $(TOP_OUT)/5_hold2.stamp $(TOP_OUT)/5_fix.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_fix PD_ECO_OUT=5_hold2 PD_HOLD_SETUP=0.05 \
	  $(PD_RUN) $(TOP_OUT)/5_hold2.log flow/lib/hold_eco.tcl

$(TOP_OUT)/5_skew.odb: $(TOP_OUT)/5_skew.stamp $(TOP_OUT)/5_hold2.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_hold2 PD_ECO_OUT=5_skew \
	  $(PD_RUN) $(TOP_OUT)/5_skew.log flow/lib/skew_eco.tcl

$(TOP_OUT)/5_shift.odb: $(TOP_OUT)/5_shift.stamp $(TOP_OUT)/5_skew.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_SDC=$(abspath constraints/dbf_top/shift.sdc) PD_SPEF_FIRST=1 \
	  PD_ECO_IN=5_skew PD_ECO_OUT=5_shift $(PD_RUN) $(TOP_OUT)/5_shift.log flow/lib/hold_eco.tcl

$(TOP_OUT)/5_ant.odb: $(TOP_OUT)/5_ant.stamp $(TOP_OUT)/5_shift.odb
	PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_ECO_IN=5_shift PD_ECO_OUT=5_ant PD_ECO_MODE=antenna \
	  $(PD_RUN) $(TOP_OUT)/5_ant.log flow/lib/hold_eco.tcl

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.stamp $(TOP_OUT)/5_ant.odb $(PAIR_OUT)/final.gds
	$(TOP_ENV) KLAYOUT=$(KLAYOUT) $(PD_RUN) $(TOP_OUT)/final.log flow/dbf_top/finish.tcl

$(TOP_OUT)/final.odb: $(TOP_OUT)/final.gds

# The top's own views for chip integration, one corner a session
$(TOP_OUT)/views.stamp: flow/dbf_top/abstract.tcl FORCE
	$(stamp)

$(TOP_OUT)/dbf_top_%.lib: $(TOP_OUT)/final.gds $(TOP_OUT)/views.stamp
	$(TOP_ENV) PD_CORNERS=$* $(PD_RUN) $(TOP_OUT)/abstract_$*.log flow/dbf_top/abstract.tcl

$(TOP_OUT)/dbf_top.lef: $(TOP_OUT)/dbf_top_slow.lib

$(TOP_OUT)/place.png: $(TOP_OUT)/3_place.odb flow/lib/layout_image.py
	$(KLAYOUT) -zz -r flow/lib/layout_image.py -rd def=$(TOP_OUT)/3_place.def \
	  -rd lefs="$(PD_LEFS) $(PAIR_OUT)/dbf_pair.lef" -rd lyp=$(PD_PLATFORM)/sg13g2.lyp -rd out=$@

# Global-route demand of the top and the nets over each bank
.PHONY: dbf_top_congestion
dbf_top_congestion: $(TOP_OUT)/congestion.png

$(TOP_OUT)/congestion.png: $(TOP_OUT)/5_route.odb flow/lib/congestion_map.tcl flow/lib/congestion_image.py
	mkdir -p $(TOP_OUT)/congestion
	PD_MAP_DB=$(TOP_OUT)/5_1_grt.odb PD_MAP_OUT=$(TOP_OUT)/congestion \
	  $(OPENROAD) -no_init -exit flow/lib/congestion_map.tcl > $(TOP_OUT)/congestion/map.log
	python3 flow/lib/congestion_image.py $(TOP_OUT)/congestion $@

# From the GDS, so that the partitions show with their own layout
$(TOP_OUT)/route.png: $(TOP_OUT)/final.gds flow/lib/layout_image.py
	$(KLAYOUT) -zz -r flow/lib/layout_image.py -rd def=$(TOP_OUT)/final.gds \
	  -rd lefs="" -rd lyp=$(PD_PLATFORM)/sg13g2.lyp -rd out=$@

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

check_floorplan: $(PAIR_OUT)/3_place.odb
	CHECK_BLOCK=dbf_pair CHECK_ODB=$(PAIR_OUT)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	if [ -f $(TOP_OUT)/3_place.odb ]; then \
	  CHECK_BLOCK=dbf_top CHECK_ODB=$(TOP_OUT)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; \
	fi

# Each seeded fault must make the check fail
check_floorplan_fault: $(PAIR_OUT)/3_place.odb
	for fault in turn_macro pin_off_edge plain_flop; do \
	  FAULT=$$fault FAULT_IN=$(PAIR_OUT)/3_place.odb FAULT_OUT=$(PAIR_OUT)/fault_$$fault.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_fault.tcl > $(PAIR_OUT)/fault_$$fault.log 2>&1 || exit 1; \
	  if CHECK_BLOCK=dbf_pair CHECK_ODB=$(PAIR_OUT)/fault_$$fault.odb \
	       $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >> $(PAIR_OUT)/fault_$$fault.log 2>&1; then \
	    echo "check_floorplan missed $$fault"; exit 1; \
	  fi; \
	  grep FAIL $(PAIR_OUT)/fault_$$fault.log; \
	done

# ----------------------------------------------------------------------------
# Diodes and the kit's rules that sign-off does not read
# ----------------------------------------------------------------------------

# Every pin of flow/lib/edge_diodes.tcl has a diode beside it on each level's
# last database, and a seeded fault (the diodes of one pin's net removed)
# fails the check
.PHONY: check_diodes check_diodes_fault kit_rules kit_rules_cases
check_diodes: $(PAIR_OUT)/final.odb $(TOP_OUT)/final.odb
	CHECK_ODB=$(PAIR_OUT)/final.odb $(OPENROAD) -no_init -exit scripts/check_diodes.tcl
	CHECK_ODB=$(TOP_OUT)/final.odb CHECK_PARTITION=dbf_pair $(OPENROAD) -no_init -exit scripts/check_diodes.tcl

check_diodes_fault: $(PAIR_OUT)/final.odb $(TOP_OUT)/final.odb
	set -e; for level in dbf_pair dbf_top; do \
	  odb=$(PD_BUILD)/$$level/final.odb; fault=$(PD_BUILD)/$$level/fault_diode.odb; \
	  partition=$$([ $$level = dbf_top ] && echo dbf_pair || echo none); \
	  FAULT_IN=$$odb FAULT_OUT=$$fault CHECK_PARTITION=$$partition \
	    $(OPENROAD) -no_init -exit tests/cases/diode_fault.tcl > $(PD_BUILD)/$$level/fault_diode.log 2>&1; \
	  if CHECK_ODB=$$fault CHECK_PARTITION=$$partition $(OPENROAD) -no_init -exit scripts/check_diodes.tcl \
	       >> $(PD_BUILD)/$$level/fault_diode.log 2>&1; then \
	    echo "check_diodes missed the removed diodes on $$level"; exit 1; \
	  fi; \
	  grep -E 'diode fault|^FAIL' $(PD_BUILD)/$$level/fault_diode.log; \
	done

# Antenna ratios with a diode counted only from the metal that joins it, and
# TopMetal2 wide-line space, on the top's GDS, which holds the partitions'
# and the macros' own layout (scripts/kit_rules.sh). Both run, and either
# failing fails the target.
kit_rules: $(TOP_OUT)/final.gds
	status=0; \
	scripts/kit_rules.sh tm2 $(TOP_OUT)/final.gds dbf_top $(PD_BUILD)/kit_rules/dbf_top || status=1; \
	THREADS=$(THREADS) scripts/kit_rules.sh antenna $(TOP_OUT)/final.gds dbf_top $(PD_BUILD)/kit_rules/dbf_top || status=1; \
	exit $$status

# The two checks on small layouts: each bad one fails, each good one passes
kit_rules_cases:
	tests/cases/kit_rules/run.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF ?= $(PD_BUILD)/handoff

.PHONY: handoff
TOP_VIEWS = $(TOP_OUT)/dbf_top.lef $(foreach corner,slow typ fast,$(TOP_OUT)/dbf_top_$(corner).lib)

handoff: $(PAIR_OUT)/final.gds $(PAIR_VIEWS) $(TOP_OUT)/final.gds $(TOP_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/dbf_pair $(HANDOFF)/dbf_top
	cp $(PAIR_OUT)/final.gds $(HANDOFF)/dbf_pair/dbf_pair.gds
	cp $(PAIR_OUT)/final.v $(HANDOFF)/dbf_pair/dbf_pair.v
	cp $(PAIR_OUT)/5_hold.spef $(HANDOFF)/dbf_pair/dbf_pair_typ.spef
	cp $(PAIR_OUT)/5_hold_max.spef $(HANDOFF)/dbf_pair/dbf_pair_slow.spef
	cp $(PAIR_OUT)/5_hold_min.spef $(HANDOFF)/dbf_pair/dbf_pair_fast.spef
	cp $(PAIR_VIEWS) $(HANDOFF)/dbf_pair/
	for mode in func shift bist; do cp constraints/dbf_pair/$$mode.sdc $(HANDOFF)/dbf_pair/dbf_pair_$$mode.sdc; done
	cp $(TOP_OUT)/final.gds $(HANDOFF)/dbf_top/dbf_top.gds
	cp $(TOP_OUT)/final.v $(HANDOFF)/dbf_top/dbf_top.v
	cp $(TOP_OUT)/5_ant.spef $(HANDOFF)/dbf_top/dbf_top_typ.spef
	cp $(TOP_OUT)/5_ant_max.spef $(HANDOFF)/dbf_top/dbf_top_slow.spef
	cp $(TOP_OUT)/5_ant_min.spef $(HANDOFF)/dbf_top/dbf_top_fast.spef
	cp $(TOP_VIEWS) $(HANDOFF)/dbf_top/
	for mode in func shift bist; do cp constraints/dbf_top/$$mode.sdc $(HANDOFF)/dbf_top/dbf_top_$$mode.sdc; done
	$(MAKE) handoff_resolved_sdc
	cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum > MANIFEST.new && mv MANIFEST.new MANIFEST

# Each mode's SDC with its port budgets resolved on the signed database, one
# corner a session (flow/lib/resolve_sdc.tcl): SPEF at maximum RC for slow,
# minimum RC for fast, nominal for typical
.PHONY: handoff_resolved_sdc
handoff_resolved_sdc:
	set -e; for mode in func shift bist; do for corner in slow typ fast; do \
	  case $$mode in func) files="func.sdc";; shift) files="shift.sdc";; bist) files="bist.sdc func.sdc";; esac; \
	  case $$corner in slow) suffix=_max;; typ) suffix=;; fast) suffix=_min;; esac; \
	  PD_SETUP=flow/dbf_pair/setup.tcl $(PAIR_ENV) PD_CORNERS=$$corner \
	    PD_MODE_SDC="$$(for f in $$files; do printf '%s ' $(abspath constraints/dbf_pair)/$$f; done)" \
	    PD_SPEF=$(abspath $(PAIR_OUT))/5_hold$$suffix.spef \
	    PD_RESOLVED=$(abspath $(HANDOFF))/dbf_pair/dbf_pair_$${mode}_$$corner.resolved.sdc \
	    $(PD_RUN) $(PAIR_OUT)/resolve_$${mode}_$$corner.log flow/lib/resolve_sdc.tcl > /dev/null; \
	  PD_SETUP=flow/dbf_top/setup.tcl $(TOP_ENV) PD_CORNERS=$$corner \
	    PD_MODE_SDC="$$(for f in $$files; do printf '%s ' $(abspath constraints/dbf_top)/$$f; done)" \
	    PD_SPEF=$(abspath $(TOP_OUT))/5_ant$$suffix.spef \
	    PD_RESOLVED=$(abspath $(HANDOFF))/dbf_top/dbf_top_$${mode}_$$corner.resolved.sdc \
	    $(PD_RUN) $(TOP_OUT)/resolve_$${mode}_$$corner.log flow/lib/resolve_sdc.tcl > /dev/null; \
	done; done
