# Hand-off package beyond the views: partition budgets, flat clock arrivals and paths,
# and the manifest. Every rule reads only final files of the build, so none of them
# starts a stage of the flow. The handoff target makes handoff-manifest, and with it
# the rest, from its recipe: as its prerequisites they could start under make -j
# before the layout that they read exists.

HANDOFF_FLAT := $(HANDOFF)/flat
HANDOFF_THREADS ?= 4
HANDOFF_SESSIONS := func_ss func_ff shift_ss shift_ff

# Partition budgets, from the SDC and the top's tree-stage budget file
define handoff_budget
$(HANDOFF)/$(1)/$(1)_budgets.txt: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final_insertion.txt \
  $(CHECK_TOP_NETLIST) constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/partition.sdc \
  flow/top/clock_budget.tcl signoff/$(1).toml scripts/partition_budgets.py scripts/sdc_record.py \
  scripts/clock_report.tcl
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/partition_budgets.py --level $(1) --def $(BUILD)/$(1)/6_final.def \
	  --sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc --clock-budget flow/top/clock_budget.tcl \
	  --insertion $(BUILD)/$(1)/6_final_insertion.txt --tolerance-from scripts/clock_report.tcl \
	  --top-netlist $(CHECK_TOP_NETLIST) --signoff signoff/$(1).toml --out $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call handoff_budget,$(level))))
HANDOFF_BUDGETS := $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/$(level)_budgets.txt)

# Flat sessions
# One sta session per mode and corner for each report, on the flat design with every
# level's parasitics. A session that ends with a FAIL line fails its target, which
# make then deletes, and the log stays.
HANDOFF_FLAT_FILES := $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_SUM_NETLIST) $(CHECK_TOP_SPEF) \
  $(CHECK_LANE_SPEF) $(CHECK_SUM_SPEF) $(wildcard constraints/accel_top*.sdc) scripts/flat_design.tcl

define handoff_flat
$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_FLAT)/$(1)_$(session).txt): $(HANDOFF_FLAT)/$(1)_%.txt: \
  $(HANDOFF_FLAT_FILES) scripts/$(1).tcl $(2)
	@echo "$(1): $$*"
	@mkdir -p $(HANDOFF_FLAT)
	$$(call check_session,$$@,$(HANDOFF_FLAT)/$(1)_$$*.log,$(CHECK_FLAT_INPUTS) OUT_DIR=$(HANDOFF_FLAT) \
	  CLOCK_BUDGET=$(CHECK_CLOCK_BUDGET) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)),\
	  -threads $(HANDOFF_THREADS) scripts/$(1).tcl)
	@if grep '^FAIL' $$@; then exit 1; fi

# The sessions' tables in one text file and one CSV
$(HANDOFF_FLAT)/$(1).txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_FLAT)/$(1)_$(session).txt)
	$$(call check_summary,$$@,$$^)

$(HANDOFF_FLAT)/$(1).csv: $(HANDOFF_FLAT)/$(1).txt
	@rm -f $$@
	@for session in $(HANDOFF_SESSIONS); do \
	  table=$(HANDOFF_FLAT)/$(1)_$$$$session.csv; \
	  if [ $$$$(wc -l < $$$$table) -lt 2 ]; then echo "FAIL $$$$table: no rows"; exit 1; fi; \
	  [ -s $$@ ] || head -n 1 $$$$table > $$@; \
	  tail -n +2 $$$$table >> $$@; \
	done
endef
$(eval $(call handoff_flat,clock_arrivals,scripts/clock_report.tcl $(CHECK_CLOCK_BUDGET)))
$(eval $(call handoff_flat,flat_paths,))

.PHONY: handoff-budgets handoff-arrivals handoff-paths handoff-manifest handoff-selftest
handoff-budgets: $(HANDOFF_BUDGETS)
handoff-arrivals: $(HANDOFF_FLAT)/clock_arrivals.txt $(HANDOFF_FLAT)/clock_arrivals.csv
handoff-paths: $(HANDOFF_FLAT)/flat_paths.txt $(HANDOFF_FLAT)/flat_paths.csv

# Manifest of every file in the package, written once the views are copied in
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.lef .gds .v .spef \
  .func.sdc .shift.sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))) \
  $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/partition.sdc) $(HANDOFF)/$(TOP)/$(TOP).sdc
HANDOFF_REPORTS := $(HANDOFF_BUDGETS) $(foreach report,clock_arrivals flat_paths,$(HANDOFF_FLAT)/$(report).txt \
  $(HANDOFF_FLAT)/$(report).csv)
handoff-manifest: $(HANDOFF_REPORTS)
	@$(PYTHON) scripts/handoff_manifest.py --package $(HANDOFF) --out $(HANDOFF)/manifest.csv \
	  --expect $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

# Tables of the integration notes, from the final files, the sign-off reports and the
# tables above
.PHONY: integration-tables
integration-tables: $(HANDOFF_FLAT)/clock_arrivals.csv $(HANDOFF_FLAT)/flat_paths.csv
	$(PYTHON) scripts/integration_tables.py --build $(BUILD) --arrivals $(HANDOFF_FLAT)/clock_arrivals.csv \
	  --paths $(HANDOFF_FLAT)/flat_paths.csv --out doc/integration_tables.rst

# Self-tests: the small flat design and small budget inputs, where the scripts must fail
# on a missing or bad input and on an empty group
BUDGET_CASE := tests/cases/handoff_budgets
BUDGET_CASE_ARGUMENTS = --level accel_lane --def $(BUDGET_CASE)/accel_lane.def \
  --sdc constraints/accel_lane.func.sdc constraints/accel_lane.shift.sdc --clock-budget flow/top/clock_budget.tcl \
  --insertion $(BUDGET_CASE)/insertion.txt --tolerance-from scripts/clock_report.tcl \
  --top-netlist $(FLAT_CASE)/accel_top.v --signoff signoff/accel_lane.toml --out $(SELFTEST_DIR)/budgets.txt
handoff-selftest: SELFTEST_DIR := $(CHECKS_DIR)/handoff_selftest
handoff-selftest:
	@rm -rf $(SELFTEST_DIR)
	$(call expect,budgets_good,pass,^PASS accel_lane budgets: 10 rows,\
	  $(PYTHON) scripts/partition_budgets.py $(BUDGET_CASE_ARGUMENTS))
	$(call expect,budgets_unknown_command,fail,^FAIL partition budgets: .*set_input_transition,\
	  $(PYTHON) scripts/partition_budgets.py $(BUDGET_CASE_ARGUMENTS) \
	  --sdc $(BUDGET_CASE)/unknown.func.sdc constraints/accel_lane.shift.sdc)
	$(call expect,budgets_missing_insertion,fail,^FAIL partition budgets: .*missing.txt,\
	  $(PYTHON) scripts/partition_budgets.py $(BUDGET_CASE_ARGUMENTS) --insertion $(BUDGET_CASE)/missing.txt)
	$(call expect,arrivals_small,pass,^PASS sinks clocked;^INFO u_lane3 clock pin,\
	  $(FLAT_CASE_INPUTS) MODE=func CORNER=ss sta -no_init -exit scripts/clock_arrivals.tcl)
	$(call expect,arrivals_missing_spef,fail,^FAIL input LANE_SPEF,\
	  $(FLAT_CASE_INPUTS) LANE_SPEF=$(FLAT_CASE)/missing.spef sta -no_init -exit scripts/clock_arrivals.tcl)
	$(call expect,paths_missing_spef,fail,^FAIL input TOP_SPEF,\
	  $(FLAT_CASE_INPUTS) TOP_SPEF=$(FLAT_CASE)/missing.spef sta -no_init -exit scripts/flat_paths.tcl)
	$(call expect,paths_empty_group,fail,^FAIL paths inside u_lane0: no setup path;^INFO paths into u_lane0,\
	  $(FLAT_CASE_INPUTS) MODE=shift CORNER=ff sta -no_init -exit scripts/flat_paths.tcl)
	@mkdir -p $(SELFTEST_DIR)/empty_package
	$(call expect,manifest_empty,fail,^FAIL manifest: .* holds no file,\
	  $(PYTHON) scripts/handoff_manifest.py --package $(SELFTEST_DIR)/empty_package \
	  --out $(SELFTEST_DIR)/manifest.csv)
	@echo "hand-off self-test: every case behaved as expected"
