# Settings crossing under fabric resets: the top bench's crossing test, built with the
# synchronizer model of tb/models in place of rtl/common/sync_2ff.sv

BUILD ?= build
CROSSING_WORK ?= $(BUILD)/crossing
CROSSING_RTL_TOP ?= rtl/top
CROSSING_BENCH := $(CROSSING_WORK)/obj/crossing
CROSSING_SOURCES = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/sync_2ff.sv $(sort $(wildcard rtl/macros/*.sv)) \
  $(filter-out rtl/common/sync_2ff.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/sum/*.sv)) $(sort $(wildcard $(CROSSING_RTL_TOP)/*.sv)) tb/accel_top_tb.sv

# Synchronizers that take every change of their input one edge late, one list per run
# (none names no instance)
CROSSING_LATE := none u_request_sync u_request_sync,u_fabric_reset_to_clk all

.PHONY: crossing-sim

# Verilator options as in the sign-off bench. The bench's initial process becomes one
# coroutine of about 200,000 lines in Vbench___024root__0.cpp, which gcc takes some 20
# minutes to compile at -O1, so that file is moved to the unoptimized classes, as
# run-once code, before the build.
$(CROSSING_BENCH): $(CROSSING_SOURCES)
	@mkdir -p $(CROSSING_WORK)
	@rm -rf $(CROSSING_WORK)/obj
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 --prefix Vbench --top-module accel_top_tb --Mdir $(CROSSING_WORK)/obj \
	  -o crossing $(CROSSING_SOURCES) > $(CROSSING_WORK)/verilate.log 2>&1 || { tail -20 $(CROSSING_WORK)/verilate.log; exit 1; }
	@grep -q "Vbench___024root__0 " $(CROSSING_WORK)/obj/Vbench_classes.mk || \
	  { echo "crossing-sim: Vbench___024root__0 is not among the built classes"; exit 1; }
	@printf '%s\n' 'VM_CLASSES_FAST := $$(filter-out Vbench___024root__0,$$(VM_CLASSES_FAST))' \
	  'VM_CLASSES_SLOW += Vbench___024root__0' >> $(CROSSING_WORK)/obj/Vbench_classes.mk
	$(MAKE) -s -C $(CROSSING_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(CROSSING_WORK)/build.log 2>&1 \
	  || { tail -20 $(CROSSING_WORK)/build.log; exit 1; }

# The runs go in parallel, one core each. A run passes with BENCH PASS and no BENCH
# FAIL, and a run with late synchronizers only if each of them took some change late.
crossing-sim: $(CROSSING_BENCH)
	@run=0; for late in $(CROSSING_LATE); do \
	  run=$$((run + 1)); \
	  timeout 900 $(CROSSING_BENCH) +verilator+seed+$$run +test=crossing +late_sync=$$late +period_ns=1 \
	    > $(CROSSING_WORK)/run$$run.log 2>&1 & \
	done; wait
	@status=0; run=0; for late in $(CROSSING_LATE); do \
	  run=$$((run + 1)); log=$(CROSSING_WORK)/run$$run.log; result=PASS; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || result=FAIL; \
	  if [ $$late != none ]; then \
	    grep -q "changes of d taken one edge late" $$log && ! grep -q ": 0 changes of d" $$log || result=FAIL; \
	  fi; \
	  echo "crossing-sim run $$run (late: $$late): $$result, $$(grep -c 'every change of d is taken one edge late' $$log)" \
	    "late synchronizers, $$(grep -m1 ' checks, ' $$log || echo 'no result'), log $$log"; \
	  [ $$result = PASS ] || status=1; \
	done; exit $$status
