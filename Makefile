# Santiam-ACS implementation flow

# Threads per level, fixed, since placement and routing results depend on them. The
# partitions are built side by side; the top is built alone after them, on 14 of the
# machine's 15 cores.
THREADS_accel_lane ?= 4
THREADS_accel_sum ?= 4
THREADS_accel_top ?= 14
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
BUILD := build
PARTITIONS := accel_lane accel_sum

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE place ci-place

# Sources and settings per level
RTL_accel_lane := $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/common/*.sv))
RTL_accel_sum := $(sort $(wildcard rtl/sum/*.sv)) $(sort $(wildcard rtl/common/*.sv))
SDC_accel_lane := constraints/accel_lane.func.sdc constraints/accel_lane.shift.sdc constraints/partition.sdc constraints/accel_lane.sdc
SDC_accel_sum := constraints/accel_sum.func.sdc constraints/accel_sum.shift.sdc constraints/partition.sdc constraints/accel_sum.sdc
UTILIZATION_accel_lane := 0.54
UTILIZATION_accel_sum := 0.52
ASPECT_accel_lane := 2.0
ASPECT_accel_sum := 1.0

# Frozen outlines (die width and height, um): the routed cell and macro area of the
# first full pass at the utilization of the plan, on the 1.728 x 2.16 um grid
OUTLINE_accel_lane := 89.856 174.96
OUTLINE_accel_sum := 146.88 144.72
SCAN_CHAINS_accel_lane := clk:0-7
SCAN_CHAINS_accel_sum := clk:0-7

# Settings by stage
ABC_DELAY := 750
PLACE_DENSITY := 0.60

# Route-stage margins over the global-route estimates: hold and setup in ps (setup 5
# unless given), slew in percent of the limit, and a fanout bound where given. The lane
# met sign-off with the first pass's margins. The top's settings file adds a wire length
# bound. The summing partition's hold margin was 25 ps from r06, before there was an
# ECO stage, and it buffered nearly every scan hop, even between flops on one clock
# leaf (2,754 hop buffers at its global route in r15 with its chains in leaf order).
# Its ECO now repairs hold on the extracted wires, so it takes the lane's 10 ps.
ROUTE_MARGINS_accel_lane := HOLD_MARGIN=10 SLEW_MARGIN=0
ROUTE_MARGINS_accel_sum := HOLD_MARGIN=10 SLEW_MARGIN=15
ROUTE_MARGINS_accel_top := HOLD_MARGIN=15 SLEW_MARGIN=15

# ECO on the routed database (flow/eco.tcl), with its margins over the extracted
# parasitics: hold and setup in ps, slew in percent of the limit. The lane has one as
# the summing partition does: in r15's first build its route stage left three twiddle
# SRAM data inputs 4.2 ps short of hold at FF on the extracted wires (+2.6 ps in r13). Every
# level routes again in full from its guides, since keeping the untouched wires left the
# router without an access point on one pin (DRT-1231) at both levels in r07's trials.
# The ECO runs on eight threads at every level. At the top the hold margin is 10 ps, and
# 20 ps at the sample banks' clock pins (ECO_HOLD_PINS: 18 ps of hold uncertainty there in
# place of the SDC's 8): on r08 a bank data input missed hold at FF by 15.6 ps on the
# extraction before the ECO, was repaired with 10 ps of margin, and missed by 10.0 ps at
# sign-off, since the ECO routes every net again from its guides; no other endpoint
# missed. With 20 ps everywhere, a first build of r10 put 1,970 hold buffers on 1,893
# endpoints under that margin, which takes the top's hold buffers to about 10% of its
# cell area, the bound.
THREADS_ECO := 8
THREADS_ECO_accel_top := 14
THREADS_ECO_accel_lane := $(THREADS_ECO)
THREADS_ECO_accel_sum := $(THREADS_ECO)
ECO_accel_lane := ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_REROUTE=all
ECO_accel_sum := ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_REROUTE=all
ECO_accel_top := ECO_HOLD_MARGIN=10 ECO_HOLD_PINS='u_bank*/u_ram/?clk 18' ECO_SETUP_MARGIN=5 ECO_SLEW_MARGIN=30 \
  ECO_REROUTE=all
ROUTED_accel_lane := eco
ROUTED_accel_sum := eco
ROUTED_accel_top := hold_swap
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Kit views
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef

# Stage outputs
OUTPUT_synth := 1_synth.v
OUTPUT_floorplan := 2_1_floorplan.odb
OUTPUT_scan := 2_2_scan.odb
OUTPUT_pdn := 2_3_pdn.odb
OUTPUT_gplace := 3_1_gplace.odb
OUTPUT_place := 3_place.odb
OUTPUT_cts := 4_cts.odb
OUTPUT_route := 5_route.odb
OUTPUT_eco := 5_3_eco.odb
OUTPUT_hold_swap := 5_4_hold_swap.odb
OUTPUT_finish := 6_final.odb

# One stage of one level: $(1) level, $(2) stage, $(3) stage before, $(4) input files,
# $(5) settings, $(6) command. The stamp holds a hash of the inputs, the settings and
# the stamp before, and changes only when one of them changes in content.
define stage
$(BUILD)/$(1)/$(2).stamp: $(if $(3),$(BUILD)/$(1)/$(3).stamp) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(5) -- $(if $(3),$(BUILD)/$(1)/$(3).stamp) $(4)

$(BUILD)/$(1)/$(OUTPUT_$(2)): $(BUILD)/$(1)/$(2).stamp | $(if $(3),$(BUILD)/$(1)/$(OUTPUT_$(3)))
	@echo "$(1): $(2)"
	@( $(6) ) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(OUTPUT_$(2))
endef

OPENROAD = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS_$(1)) openroad -threads $(THREADS_$(1)) -no_init -exit
OPENROAD_ECO = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS_ECO_$(1)) openroad -threads $(THREADS_ECO_$(1)) -no_init -exit
FLOW_TCL := flow/platform.tcl

define partition
$(call stage,$(1),synth,,$(RTL_$(1)) flow/synth.tcl flow/cell_report.py,ABC_DELAY=$(ABC_DELAY) THREADS=$(THREADS_$(1)),\
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS_$(1)) ABC_DELAY=$(ABC_DELAY) RTL_FILES="$(RTL_$(1))" TMPDIR=/tmp \
  yosys -c flow/synth.tcl && $(PYTHON) flow/cell_report.py $(BUILD)/$(1)/1_synth_stat.txt $(BUILD)/$(1)/1_synth_cells.txt)

$(call stage,$(1),floorplan,synth,flow/floorplan.tcl flow/floorplan_$(1).tcl $(FLOW_TCL) $(SDC_$(1)),\
  UTILIZATION=$(UTILIZATION_$(1)) ASPECT=$(ASPECT_$(1)) OUTLINE="$(OUTLINE_$(1))" THREADS=$(THREADS_$(1)),\
  UTILIZATION=$(UTILIZATION_$(1)) ASPECT=$(ASPECT_$(1)) OUTLINE="$(OUTLINE_$(1))" $(OPENROAD) flow/floorplan.tcl)

$(call stage,$(1),scan,floorplan,flow/scan.tcl $(FLOW_TCL) $(SDC_$(1)),SCAN_CHAINS=$(SCAN_CHAINS_$(1)) THREADS=$(THREADS_$(1)),\
  SCAN_CHAINS="$(SCAN_CHAINS_$(1))" $(OPENROAD) flow/scan.tcl)

$(call stage,$(1),pdn,scan,flow/pdn.tcl $(FLOW_TCL) $(SDC_$(1)),THREADS=$(THREADS_$(1)),\
  $(OPENROAD) flow/pdn.tcl)

$(call stage,$(1),gplace,pdn,flow/global_place.tcl $(FLOW_TCL) $(SDC_$(1)),PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS_$(1)),\
  PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) flow/global_place.tcl)

$(call stage,$(1),place,gplace,flow/place.tcl flow/layout_image.py $(FLOW_TCL) $(SDC_$(1)),THREADS=$(THREADS_$(1)),\
  $(OPENROAD) flow/place.tcl && $(PYTHON) flow/layout_image.py $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.png \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef)

$(call stage,$(1),cts,place,flow/cts.tcl flow/cts_mirror.tcl flow/scan_order.tcl $(FLOW_TCL) $(SDC_$(1)),THREADS=$(THREADS_$(1)),\
  CORNERS="ss ff" $(OPENROAD) flow/cts.tcl && CORNERS="ss ff" $(OPENROAD) flow/cts_mirror.tcl)

$(call stage,$(1),route,cts,flow/route.tcl $(FLOW_TCL) $(SDC_$(1)),THREADS=$(THREADS_$(1)) $(ROUTE_MARGINS_$(1)),\
  CORNERS="ss ff" $(ROUTE_MARGINS_$(1)) $(OPENROAD) flow/route.tcl)

$(call stage,$(1),eco,route,flow/eco.tcl $(FLOW_TCL) $(SDC_$(1)),THREADS=$(THREADS_ECO) $(ECO_$(1)),\
  CORNERS="ss ff" $(ECO_$(1)) ECO_STEP=extract $(call OPENROAD_ECO,$(1)) flow/eco.tcl && \
  CORNERS="ss ff" $(ECO_$(1)) ECO_STEP=repair $(call OPENROAD_ECO,$(1)) flow/eco.tcl)

$(call stage,$(1),finish,$(ROUTED_$(1)),flow/finish.tcl flow/gds.sh flow/layout_image.py $(FLOW_TCL) $(SDC_$(1)),THREADS=$(THREADS_$(1)),\
  CORNERS="ss ff" ROUTED_DB=$(OUTPUT_$(ROUTED_$(1))) $(OPENROAD) flow/finish.tcl && \
  flow/gds.sh $(BUILD)/$(1) $(1) "$(PARTITION_LEFS)" "$(CELL_GDS)" && \
  $(PYTHON) flow/layout_image.py $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.png $(PARTITION_LEFS))
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition,$(level))))

place: $(foreach level,$(PARTITIONS),place-$(level))

# CI: the lane through global placement, then its constraints in both modes, its
# supplies and its macros
ci-place: gplace-accel_lane
	@for mode in func shift; do \
	  echo "accel_lane: checks, $$mode mode"; \
	  LEVEL=accel_lane BUILD_DIR=$(BUILD)/accel_lane THREADS=$(THREADS_accel_lane) MODE=$$mode \
	    openroad -threads $(THREADS_accel_lane) -no_init -exit flow/checks.tcl > $(BUILD)/accel_lane/checks_$$mode.log 2>&1 \
	    || { grep -E "FAIL|ERROR|Error" $(BUILD)/accel_lane/checks_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(BUILD)/accel_lane/checks_$$mode.log; \
	done

# Top level
# The partitions are black boxes in the top's netlist and macros in its floorplan,
# from estimate views written from their placed databases.
TOP := accel_top
TOP_VIEWS := $(BUILD)/$(TOP)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(foreach level,$(PARTITIONS),$(TOP_VIEWS)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(level)_$(corner).lib))
RTL_accel_top := $(sort $(wildcard rtl/top/*.sv) $(RTL_accel_lane) $(RTL_accel_sum))
SDC_accel_top := constraints/accel_top.func.sdc constraints/accel_top.shift.sdc constraints/accel_top.sdc
TOP_FLOW := $(FLOW_TCL) flow/top/settings.tcl
OPENROAD_TOP = VIEWS_DIR=$(TOP_VIEWS) $(call OPENROAD,$(TOP))
TOP_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
  $(foreach level,$(PARTITIONS),$(TOP_VIEWS)/$(level).lef)

# One view of a placed partition: $(1) level, $(2) file ending, $(3) kind, $(4) corner
define partition_view
$(TOP_VIEWS)/$(1)$(2): $(BUILD)/$(1)/6_final.odb flow/top/abstract.tcl $(FLOW_TCL)
	@mkdir -p $(TOP_VIEWS)
	@echo "$(1): view $(1)$(2)"
	@( VIEWS_OUT=$(TOP_VIEWS) VIEW=$(3) CORNERS=$(4) $(call OPENROAD,$(1)) flow/top/abstract.tcl ) \
	  > $(TOP_VIEWS)/$(1)$(2).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1)$(2).log; exit 1; }
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_view,$(level),.lef,lef,ss)))
$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call partition_view,$(level),_$(corner).lib,lib,$(corner)))))

.PHONY: views
views: $(VIEW_FILES)

$(eval $(call stage,$(TOP),synth,,$(RTL_accel_top) flow/synth.tcl flow/cell_report.py,ABC_DELAY=$(ABC_DELAY) THREADS=$(THREADS_$(TOP)),\
  LEVEL=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) THREADS=$(THREADS_$(TOP)) ABC_DELAY=$(ABC_DELAY) BLACK_BOXES="$(PARTITIONS)" \
  RTL_FILES="$(RTL_accel_top)" TMPDIR=/tmp yosys -c flow/synth.tcl && \
  $(PYTHON) flow/cell_report.py $(BUILD)/$(TOP)/1_synth_stat.txt $(BUILD)/$(TOP)/1_synth_cells.txt))

$(eval $(call stage,$(TOP),floorplan,synth,flow/top/floorplan.tcl $(TOP_FLOW) $(SDC_accel_top) $(VIEW_FILES),THREADS=$(THREADS_$(TOP)),\
  $(OPENROAD_TOP) flow/top/floorplan.tcl))
$(BUILD)/$(TOP)/floorplan.stamp: $(VIEW_FILES)

$(eval $(call stage,$(TOP),scan,floorplan,flow/top/scan.tcl $(TOP_FLOW) $(SDC_accel_top),THREADS=$(THREADS_$(TOP)),\
  $(OPENROAD_TOP) flow/top/scan.tcl))

$(eval $(call stage,$(TOP),pdn,scan,flow/top/pdn.tcl $(TOP_FLOW) $(SDC_accel_top),THREADS=$(THREADS_$(TOP)),\
  $(OPENROAD_TOP) flow/top/pdn.tcl))

$(eval $(call stage,$(TOP),gplace,pdn,flow/global_place.tcl $(TOP_FLOW) $(SDC_accel_top),PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS_$(TOP)),\
  PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD_TOP) flow/global_place.tcl))

$(eval $(call stage,$(TOP),place,gplace,flow/place.tcl flow/top/ir.tcl flow/top/layout_image.py flow/layout_image.py $(TOP_FLOW) $(SDC_accel_top),THREADS=$(THREADS_$(TOP)),\
  $(OPENROAD_TOP) flow/place.tcl && $(OPENROAD_TOP) flow/top/ir.tcl && \
  $(PYTHON) flow/top/layout_image.py $(BUILD)/$(TOP)/3_place.def $(BUILD)/$(TOP)/3_place.png $(TOP_LEFS)))

# The top's tree balances each partition's clock pin against the partition's own
# insertion, so it reruns when a partition's tree changes.
CLOCK_INSERTION := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final_insertion.txt)
$(eval $(call stage,$(TOP),cts,place,flow/top/cts.tcl flow/top/clock_budget.tcl flow/scan_order.tcl $(TOP_FLOW) $(SDC_accel_top) $(CLOCK_INSERTION),THREADS=$(THREADS_$(TOP)),\
  CORNERS="ss ff" $(OPENROAD_TOP) flow/top/cts.tcl))

$(eval $(call stage,$(TOP),route,cts,flow/route.tcl $(TOP_FLOW) $(SDC_accel_top),THREADS=$(THREADS_$(TOP)) $(ROUTE_MARGINS_$(TOP)),\
  CORNERS="ss ff" $(ROUTE_MARGINS_$(TOP)) $(OPENROAD_TOP) flow/route.tcl))

PARTITION_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)
$(eval $(call stage,$(TOP),eco,route,flow/eco.tcl $(TOP_FLOW) $(SDC_accel_top),THREADS=$(THREADS_ECO_$(TOP)) $(ECO_$(TOP)),\
  CORNERS="ss ff" $(ECO_$(TOP)) ECO_STEP=extract VIEWS_DIR=$(TOP_VIEWS) $(call OPENROAD_ECO,$(TOP)) flow/eco.tcl && \
  CORNERS="ss ff" $(ECO_$(TOP)) ECO_STEP=repair VIEWS_DIR=$(TOP_VIEWS) $(call OPENROAD_ECO,$(TOP)) flow/eco.tcl))

# Hold at FF on the final wires, by threshold-voltage swaps on the routed database
# (flow/top/hold_swap.tcl): target 5 ps of hold, and at least 10 ps of setup through
# each swapped cell. A swap changes no wire.
HOLD_SWAP := HOLD_SWAP_TARGET=5 HOLD_SWAP_SETUP=10
$(eval $(call stage,$(TOP),hold_swap,eco,flow/top/hold_swap.tcl $(TOP_FLOW) $(SDC_accel_top),THREADS=$(THREADS_$(TOP)) $(HOLD_SWAP),\
  CORNERS="ss ff" $(HOLD_SWAP) HOLD_SWAP_STEP=extract $(OPENROAD_TOP) flow/top/hold_swap.tcl && \
  CORNERS="ss ff" $(HOLD_SWAP) HOLD_SWAP_STEP=repair $(OPENROAD_TOP) flow/top/hold_swap.tcl))

$(eval $(call stage,$(TOP),finish,$(ROUTED_$(TOP)),flow/finish.tcl flow/gds.sh flow/top/layout_image.py $(TOP_FLOW) $(SDC_accel_top) $(PARTITION_GDS),THREADS=$(THREADS_$(TOP)),\
  CORNERS="ss ff" ROUTED_DB=$(OUTPUT_$(ROUTED_$(TOP))) $(OPENROAD_TOP) flow/finish.tcl && \
  flow/gds.sh $(BUILD)/$(TOP) $(TOP) "$(TOP_LEFS)" "$(CELL_GDS) $(PARTITION_GDS)" && \
  $(PYTHON) flow/top/layout_image.py $(BUILD)/$(TOP)/6_final.def $(BUILD)/$(TOP)/6_final.png $(TOP_LEFS)))

# Bump feed points on the top's grid, for the [power] sources of its sign-off configuration
.PHONY: bumps-$(TOP)
bumps-$(TOP): pdn-$(TOP)
	$(OPENROAD_TOP) flow/top/bumps.tcl > $(BUILD)/$(TOP)/bumps.log 2>&1
	@grep "^#" $(BUILD)/$(TOP)/bumps.toml

# Early sign-off of the placed top, and the floorplan and scan check of every placed level
.PHONY: early-$(TOP) check-floorplan
early-$(TOP): place-$(TOP)
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.odb

FLOORPLAN_LEVELS ?= $(PARTITIONS) $(TOP)
check-floorplan: $(foreach level,$(FLOORPLAN_LEVELS),place-$(level))
	$(PYTHON) scripts/check_floorplan.py $(foreach level,$(FLOORPLAN_LEVELS),$(level)=$(BUILD)/$(level)/3_place.def)

# Verification
LEVELS := $(PARTITIONS) $(TOP)

.PHONY: test-model check-vectors bench mutants early ci model
# Murphi models, outside CI
model:
	$(MAKE) -C murphi model

test-model:
	$(PYTHON) -m pytest -q tests

check-vectors:
	$(PYTHON) model/gen_vectors.py --check

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$$level.mutants || exit 1; \
	done

# Early sign-off: the lane on its placed database, the others on their netlists
early: place-accel_lane synth-accel_sum synth-$(TOP)
	signoff run signoff/accel_lane.toml --early $(BUILD)/accel_lane/3_place.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/accel_sum.toml --early $(BUILD)/accel_sum/1_synth.v -j $(SIGNOFF_JOBS)
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v -j $(SIGNOFF_JOBS)

ci: test-model check-vectors bench crossing-sim mutants ci-place early
	$(MAKE) check-floorplan FLOORPLAN_LEVELS=accel_lane

# Layout of every level to GDS
.PHONY: layout handoff signoff
layout: finish-accel_lane finish-accel_sum finish-$(TOP)

# Hand-off views: GDS, abstract, timing model per corner, netlist, SPEF and SDC
HANDOFF := $(BUILD)/handoff
TOP_VIEW_FILES := $(HANDOFF)/$(TOP)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib)
$(HANDOFF)/$(TOP)/$(TOP).lef: $(BUILD)/$(TOP)/6_final.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	( VIEWS_OUT=$(@D) VIEW=lef CORNERS=ss $(OPENROAD_TOP) flow/top/abstract.tcl ) > $@.log 2>&1
$(HANDOFF)/$(TOP)/$(TOP)_%.lib: $(BUILD)/$(TOP)/6_final.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	( VIEWS_OUT=$(@D) VIEW=lib CORNERS=$* $(OPENROAD_TOP) flow/top/abstract.tcl ) > $@.log 2>&1

handoff: layout views $(TOP_VIEW_FILES)
	@for level in $(PARTITIONS); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(TOP_VIEWS)/$$level.lef $(TOP_VIEWS)/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	@for level in $(LEVELS); do \
	  for file in 6_final.gds 6_final.v 6_final.spef; do \
	    cp $(BUILD)/$$level/$$file $(HANDOFF)/$$level/$$level.$${file#6_final.} || exit 1; \
	  done; \
	  cp constraints/$$level.*.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	@for level in $(PARTITIONS); do cp constraints/partition.sdc constraints/$$level.sdc $(HANDOFF)/$$level/ || exit 1; done
	@cp constraints/accel_top.sdc $(HANDOFF)/$(TOP)/
	@$(MAKE) --no-print-directory handoff-manifest
	@ls -l $(HANDOFF)/*

# Full sign-off from a clean checkout: every level to GDS, the command in every mode at
# every level, and the project's own scripts. Each level's sign-off starts as soon as
# its own layout is done (the top's also needs the partition views), so that with -j
# a partition's sign-off runs while the other levels are still being built. The top's
# run reads each partition's own run (the hardened blocks' judged GDS and their
# power), and a run empties its folder as it starts, so the top's run waits for every
# partition run that the same make starts; alone, it reads the partition runs already
# in the build folder. A level that fails does not stop the others: each run's exit
# status is kept and judged at the end. SIGNOFF_FLAGS passes options such as --record
# to every run.
SIGNOFF_FLAGS ?=
SIGNOFF_NEEDS_accel_lane := finish-accel_lane
SIGNOFF_NEEDS_accel_sum := finish-accel_sum
SIGNOFF_PARTITION_RUNS := $(if $(filter signoff,$(MAKECMDGOALS)),$(PARTITIONS:%=signoff-%),\
  $(filter $(PARTITIONS:%=signoff-%),$(MAKECMDGOALS)))
SIGNOFF_NEEDS_$(TOP) := finish-$(TOP) $(VIEW_FILES) $(SIGNOFF_PARTITION_RUNS)
define signoff_level
.PHONY: signoff-$(1)
signoff-$(1): $(SIGNOFF_NEEDS_$(1))
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/$(1).status
	@echo "$(1): signoff run"
	@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$$$? > $(BUILD)/signoff/$(1).status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

signoff: handoff $(foreach level,$(LEVELS),signoff-$(level))
	@status=0; \
	for level in $(LEVELS); do \
	  result=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "$$level: signoff run exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	$(MAKE) scan-sim reset-sim own-checks || status=1; \
	exit $$status

# Scan shift and four-state reset simulations, and the project's own checks of the
# final design
include mk/scan.mk mk/checks.mk

# Settings crossing under fabric resets, with synchronizers that resolve late
include mk/crossing.mk

# Partition budgets, clock arrivals and flat paths for the hand-off, and its manifest
include mk/handoff.mk
