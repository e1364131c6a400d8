# Own checks of the final design: flat timing, clock report, hold buffers and design figures

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Inputs, the final files of every level unless named on make's command line
CHECK_TOP_NETLIST ?= $(BUILD)/accel_top/6_final.v
CHECK_LANE_NETLIST ?= $(BUILD)/accel_lane/6_final.v
CHECK_SUM_NETLIST ?= $(BUILD)/accel_sum/6_final.v
CHECK_TOP_SPEF ?= $(BUILD)/accel_top/6_final.spef
CHECK_LANE_SPEF ?= $(BUILD)/accel_lane/6_final.spef
CHECK_SUM_SPEF ?= $(BUILD)/accel_sum/6_final.spef
CHECK_TOP_DB ?= $(BUILD)/accel_top/6_final.odb
CHECK_LANE_DB ?= $(BUILD)/accel_lane/6_final.odb
CHECK_SUM_DB ?= $(BUILD)/accel_sum/6_final.odb
CHECK_CLOCK_BUDGET ?= flow/top/clock_budget.tcl
CHECK_LEFS ?=

# One SDC for every mode in place of constraints/LEVEL.MODE.sdc, for the self-tests
CHECK_SDC ?=

CHECK_FLAT_INPUTS = TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  SUM_NETLIST=$(CHECK_SUM_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) LANE_SPEF=$(CHECK_LANE_SPEF) \
  SUM_SPEF=$(CHECK_SUM_SPEF) OUT_DIR=$(CHECKS_DIR) $(if $(CHECK_SDC),SDC=$(CHECK_SDC))
CHECK_DATABASES = $(addprefix --lef ,$(CHECK_LEFS)) accel_lane=$(CHECK_LANE_DB) \
  accel_sum=$(CHECK_SUM_DB) accel_top=$(CHECK_TOP_DB)

# One sta session: $(1) results file, $(2) log, $(3) environment, $(4) script.
# A session that stops without writing its own FAIL line gets one here, so that the
# summary never reads a stale or missing result as a pass.
define check_session
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(1)
	@$(3) sta -no_init -exit $(4) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && ! grep -qs '^FAIL' $(1); then \
	  echo "FAIL $(notdir $(basename $(1))): sta stopped with status $$status, see $(2)" >> $(1); \
	fi
endef

# Results of several sessions in one file, which fails on any FAIL line: $(1) summary,
# $(2) results files
define check_summary
	@: > $(1)
	@for file in $(2); do \
	  if [ -s $$file ]; then cat $$file >> $(1); else echo "FAIL $$file: no results" >> $(1); fi; \
	done
	@cat $(1)
	@if grep -q '^FAIL' $(1); then echo "$(1): $$(grep -c '^FAIL' $(1)) item(s) failed"; exit 1; fi
endef

# Flat timing, each mode at SS and FF
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_TARGETS := $(addprefix flat-timing-,$(FLAT_SESSIONS))
.PHONY: flat-timing $(FLAT_TARGETS)
$(FLAT_TARGETS): flat-timing-%:
	@echo "flat timing: $*"
	$(call check_session,$(CHECKS_DIR)/flat_timing_$*.txt,$(CHECKS_DIR)/flat_timing_$*.log,\
	  $(CHECK_FLAT_INPUTS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)),scripts/flat_timing.tcl)

flat-timing: $(FLAT_TARGETS)
	$(call check_summary,$(CHECKS_DIR)/flat_timing.txt,$(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat_timing_$(session).txt))

# Clock arrivals, insertion, skew and pin budgets: flat, then each partition from its own pin
CLOCK_TARGETS := clock-report-accel_top clock-report-accel_lane clock-report-accel_sum
.PHONY: clock-report $(CLOCK_TARGETS)
clock-report-accel_top:
	@echo "clock report: accel_top"
	$(call check_session,$(CHECKS_DIR)/clock_report_accel_top.txt,$(CHECKS_DIR)/clock_report_accel_top.log,\
	  $(CHECK_FLAT_INPUTS) LEVEL=accel_top CLOCK_BUDGET=$(CHECK_CLOCK_BUDGET),scripts/clock_report.tcl)

clock-report-accel_lane:
	@echo "clock report: accel_lane"
	$(call check_session,$(CHECKS_DIR)/clock_report_accel_lane.txt,$(CHECKS_DIR)/clock_report_accel_lane.log,\
	  LEVEL=accel_lane NETLIST=$(CHECK_LANE_NETLIST) SPEF=$(CHECK_LANE_SPEF) OUT_DIR=$(CHECKS_DIR),scripts/clock_report.tcl)

clock-report-accel_sum:
	@echo "clock report: accel_sum"
	$(call check_session,$(CHECKS_DIR)/clock_report_accel_sum.txt,$(CHECKS_DIR)/clock_report_accel_sum.log,\
	  LEVEL=accel_sum NETLIST=$(CHECK_SUM_NETLIST) SPEF=$(CHECK_SUM_SPEF) OUT_DIR=$(CHECKS_DIR),scripts/clock_report.tcl)

clock-report: $(CLOCK_TARGETS)
	$(call check_summary,$(CHECKS_DIR)/clock_report.txt,$(foreach target,$(CLOCK_TARGETS),$(CHECKS_DIR)/$(subst -,_,$(target)).txt))

# Hold-buffer area, SLVT share, utilization, channels and partition nets from the databases
.PHONY: hold-buffers design-figures
hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/hold_buffers.txt
	openroad -python -no_init -exit scripts/hold_buffers.py --out $(CHECKS_DIR)/hold_buffers.txt $(CHECK_DATABASES)

# Hold buffers by the kind of path they delay, a report for the run records
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/hold_classes.txt
	openroad -python -no_init -exit scripts/hold_classes.py --out $(CHECKS_DIR)/hold_classes.txt $(CHECK_DATABASES)

design-figures:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/design_figures.txt
	openroad -python -no_init -exit scripts/design_figures.py --out $(CHECKS_DIR)/design_figures.txt $(CHECK_DATABASES)

# Every own check; a failure in one still runs the others.
.PHONY: own-checks
own-checks:
	@status=0; \
	for target in flat-timing clock-report hold-buffers hold-classes design-figures; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

# Self-tests: every check on small inputs that it must pass and on inputs that it must fail
SELFTEST_DIR := $(CHECKS_DIR)/selftest
FLAT_CASE := tests/cases/checks_flat
DESIGN_CASE := tests/cases/checks_design
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLAT_CASE_INPUTS = TOP_NETLIST=$(FLAT_CASE)/accel_top.v LANE_NETLIST=$(FLAT_CASE)/accel_lane.v \
  SUM_NETLIST=$(FLAT_CASE)/accel_sum.v TOP_SPEF=$(FLAT_CASE)/accel_top.spef \
  LANE_SPEF=$(FLAT_CASE)/accel_lane.spef SUM_SPEF=$(FLAT_CASE)/accel_sum.spef \
  SDC=$(FLAT_CASE)/good.sdc CLOCK_BUDGET=$(FLAT_CASE)/clock_budget.tcl OUT_DIR=$(SELFTEST_DIR)
FLAT_CASE_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) CHECKS_DIR=$(SELFTEST_DIR)/$(1) \
  CHECK_TOP_NETLIST=$(FLAT_CASE)/accel_top.v CHECK_LANE_NETLIST=$(FLAT_CASE)/accel_lane.v \
  CHECK_SUM_NETLIST=$(FLAT_CASE)/accel_sum.v CHECK_TOP_SPEF=$(FLAT_CASE)/accel_top.spef \
  CHECK_LANE_SPEF=$(FLAT_CASE)/accel_lane.spef CHECK_SUM_SPEF=$(FLAT_CASE)/accel_sum.spef
DESIGN_CASE_LEFS = $(addprefix --lef ,$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/fakeregfile_64x64.lef $(DESIGN_CASE)/partitions.lef)
DESIGN_CASE_GOOD = accel_lane=$(DESIGN_CASE)/accel_lane_good.def accel_sum=$(DESIGN_CASE)/accel_sum_good.def \
  accel_top=$(DESIGN_CASE)/accel_top_good.def
DESIGN_CASE_BAD = accel_lane=$(DESIGN_CASE)/accel_lane_bad.def accel_sum=$(DESIGN_CASE)/accel_sum_good.def \
  accel_top=$(DESIGN_CASE)/accel_top_bad.def

DESIGN_BAD_PATTERNS := ^FAIL accel_lane utilization;^PASS accel_sum utilization;^FAIL plain channels;^FAIL partition-to-partition nets: 2;^FAIL accel_lane SLVT share;^FAIL flat SLVT share

# One case: $(1) name, $(2) pass or fail, $(3) patterns, separated by ';', that must
# each match a line of its output, $(4) command
define expect
	@echo "self-test $(1): expect $(2)"
	@mkdir -p $(SELFTEST_DIR)
	@( $(4) ) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $(2) = pass ] && [ $$status -ne 0 ]; then \
	  grep '^FAIL' $(SELFTEST_DIR)/$(1).log; echo "self-test $(1) failed: status $$status, expected a pass"; exit 1; \
	fi; \
	if [ $(2) = fail ] && [ $$status -eq 0 ]; then \
	  echo "self-test $(1) failed: status 0, expected a failure"; exit 1; \
	fi; \
	patterns='$(3)'; set -f; IFS=';'; for pattern in $$patterns; do \
	  grep -qE "$$pattern" $(SELFTEST_DIR)/$(1).log || { echo "self-test $(1) failed: no line matches $$pattern"; exit 1; }; \
	done
endef

.PHONY: own-checks-selftest
own-checks-selftest:
	@rm -rf $(SELFTEST_DIR)
	$(call expect,flat_func_ss,pass,^PASS setup slack;^PASS hold slack;^PASS paths into u_lane3,\
	  $(FLAT_CASE_INPUTS) MODE=func CORNER=ss sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_shift_ff,pass,^PASS constrained;^PASS hold slack,\
	  $(FLAT_CASE_INPUTS) MODE=shift CORNER=ff sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_short_period,fail,^FAIL setup slack;^FAIL hold slack;^FAIL paths into u_lane0,\
	  $(FLAT_CASE_INPUTS) SDC=$(FLAT_CASE)/bad.sdc MODE=func CORNER=ss sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_no_input_delay,fail,^FAIL constrained: There is 1 input port missing,\
	  $(FLAT_CASE_INPUTS) SDC=$(FLAT_CASE)/bad.sdc MODE=shift CORNER=ss sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_partial_spef,fail,^FAIL parasitics: 4 drivers,\
	  $(FLAT_CASE_INPUTS) LANE_SPEF=$(FLAT_CASE)/accel_lane_partial.spef sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_missing_spef,fail,^FAIL input SUM_SPEF,\
	  $(FLAT_CASE_INPUTS) SUM_SPEF=$(FLAT_CASE)/missing.spef sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_black_box,fail,^FAIL link: u_sum,\
	  $(FLAT_CASE_INPUTS) SUM_NETLIST=$(FLAT_CASE)/accel_lane.v sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,flat_held_gate,fail,^FAIL clock arrivals: 1 of,\
	  $(FLAT_CASE_INPUTS) TOP_NETLIST=$(FLAT_CASE)/accel_top_held_gate.v sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect,make_flat_timing,pass,^PASS hold slack,\
	  $(call FLAT_CASE_MAKE,make_good) CHECK_SDC=$(FLAT_CASE)/good.sdc flat-timing)
	$(call expect,make_flat_timing_miss,fail,^FAIL setup slack;item.s. failed,\
	  $(call FLAT_CASE_MAKE,make_bad) CHECK_SDC=$(FLAT_CASE)/bad.sdc flat-timing)
	$(call expect,make_flat_timing_crash,fail,sta stopped with status,\
	  $(call FLAT_CASE_MAKE,make_crash) CHECK_SDC=$(FLAT_CASE)/accel_top.v flat-timing)
	$(call expect,clock_flat,pass,^PASS clk insertion;^PASS clk skew;^PASS u_lane3 clock pin;^PASS u_sum clock pin,\
	  $(FLAT_CASE_INPUTS) sta -no_init -exit scripts/clock_report.tcl)
	$(call expect,clock_slow_lane,fail,^FAIL clk insertion;^FAIL clk skew;^FAIL u_lane3 clock pin;^PASS u_lane2 clock pin,\
	  $(FLAT_CASE_INPUTS) TOP_SPEF=$(FLAT_CASE)/accel_top_slow_lane3.spef sta -no_init -exit scripts/clock_report.tcl)
	$(call expect,clock_budget_miss,fail,^FAIL u_sum clock pin;^PASS u_lane0 clock pin,\
	  $(FLAT_CASE_INPUTS) CLOCK_BUDGET=$(FLAT_CASE)/clock_budget_bad.tcl sta -no_init -exit scripts/clock_report.tcl)
	$(call expect,clock_no_budget,fail,^FAIL u_lane0 clock pin: no lane_clock_budget,\
	  $(FLAT_CASE_INPUTS) CLOCK_BUDGET=$(FLAT_CASE)/missing.tcl sta -no_init -exit scripts/clock_report.tcl)
	$(call expect,clock_held_gate,fail,^FAIL sinks clocked: .* 1 without,\
	  $(FLAT_CASE_INPUTS) TOP_NETLIST=$(FLAT_CASE)/accel_top_held_gate.v sta -no_init -exit scripts/clock_report.tcl)
	$(call expect,clock_lane_alone,pass,^PASS clk skew,\
	  LEVEL=accel_lane NETLIST=$(FLAT_CASE)/accel_lane.v SPEF=$(FLAT_CASE)/accel_lane.spef \
	  SDC=$(FLAT_CASE)/accel_lane.sdc OUT_DIR=$(SELFTEST_DIR) sta -no_init -exit scripts/clock_report.tcl)
	$(call expect,hold_good,pass,^PASS accel_lane hold buffers;^PASS flat hold buffers,\
	  openroad -python -no_init -exit scripts/hold_buffers.py --out $(SELFTEST_DIR)/hold_good.txt \
	  $(DESIGN_CASE_LEFS) $(DESIGN_CASE_GOOD))
	$(call expect,hold_bad,fail,^FAIL accel_lane hold buffers;^PASS accel_sum hold buffers;^FAIL flat hold buffers,\
	  openroad -python -no_init -exit scripts/hold_buffers.py --out $(SELFTEST_DIR)/hold_bad.txt \
	  $(DESIGN_CASE_LEFS) $(DESIGN_CASE_BAD))
	$(call expect,hold_missing,fail,^FAIL read,\
	  openroad -python -no_init -exit scripts/hold_buffers.py --out $(SELFTEST_DIR)/hold_missing.txt \
	  $(DESIGN_CASE_LEFS) accel_lane=$(DESIGN_CASE)/missing.def)
	$(call expect,hold_classes_good,pass,^INFO accel_lane scan hop: 3 cells;^INFO accel_lane input port: 1 cells;^INFO accel_lane output port: 1 cells;^INFO accel_lane functional: 1 cells,\
	  openroad -python -no_init -exit scripts/hold_classes.py --out $(SELFTEST_DIR)/hold_classes_good.txt \
	  $(DESIGN_CASE_LEFS) accel_lane=tests/cases/hold_classes/accel_lane.def)
	$(call expect,hold_classes_unconnected,fail,^FAIL hold classes: hold0 has an unconnected input,\
	  openroad -python -no_init -exit scripts/hold_classes.py --out $(SELFTEST_DIR)/hold_classes_bad.txt \
	  $(DESIGN_CASE_LEFS) $(DESIGN_CASE_GOOD))
	$(call expect,design_good,pass,^PASS accel_lane utilization;^PASS plain channels;^PASS partition-to-partition;^PASS flat SLVT,\
	  openroad -python -no_init -exit scripts/design_figures.py --out $(SELFTEST_DIR)/design_good.txt \
	  $(DESIGN_CASE_LEFS) $(DESIGN_CASE_GOOD))
	$(call expect,design_bad,fail,$(DESIGN_BAD_PATTERNS),\
	  openroad -python -no_init -exit scripts/design_figures.py --out $(SELFTEST_DIR)/design_bad.txt \
	  $(DESIGN_CASE_LEFS) $(DESIGN_CASE_BAD))
	@echo "own-checks self-test: every case behaved as expected"
