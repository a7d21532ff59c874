# Release 3.1: the six memory clock gates of the 1.2 RTL, judged at the memories' clock
# pins, and the testbench's power monitor seen failing on faults of memory clocks and probes

MEMORY_GATE_MONITOR := tests/gates/iqc_memory_gate_monitor.sv
MEMORY_GATE_DIR := $(VERIF_DIR)/memory_gate_mutants
BENCH_FAULT_SCRIPT := tests/faults/bench_fault.sh
BENCH_FAULT_DIR := $(VERIF_DIR)/bench_faults

# The memory gate monitor is bound into the memory models beside the bench, which takes
# each memory's accesses at its clock pin itself.
MEMORY_GATE_CHECK = POWER_DESIGN=eco/design-1.2.json POWER_EXTRA_FILES='$(MEMORY_GATE_MONITOR)' \
  POWER_MORE_PASS='^memory gates: checked' POWER_REPORT='^(power totals|power rules 1.2: [0-9]|memory gates: (total|checked))'

.PHONY: power-gates-1.2 memory-gate-selftest bench-faults

# every run of the 1.2 design with the loop gates probed and the memory gates judged,
# on the patched RTL or on NETLIST=
power-gates-1.2: $(LP_RTL_LIST)
	$(MAKE) --no-print-directory power-gates RTL_LIST=$(LP_RTL_LIST) $(MEMORY_GATE_CHECK) \
	  POWER_DIR=$(VERIF_DIR)/power_gates_1.2$(if $(NETLIST),_netlist)

# u_ref_gate held open on the workload, whose rule set 1.1 allows memory clock edges
# without an access: the memory gate check must fail on one of u_ref_mem.
memory-gate-selftest: $(LP_RTL_LIST) $(VERIF_CELL_MODELS)
	rm -rf $(MEMORY_GATE_DIR)/open
	mkdir -p $(MEMORY_GATE_DIR)/open
	cp -r $(LP_WORK)/rtl $(MEMORY_GATE_DIR)/open/rtl
	sh $(BENCH_FAULT_SCRIPT) open $(MEMORY_GATE_DIR)/open/rtl/iqc.sv
	sed 's#^build/eco/$(LP_NAME)/rtl/#$(MEMORY_GATE_DIR)/open/rtl/#' $(LP_RTL_LIST) > $(MEMORY_GATE_DIR)/open/files.f
	@if $(MAKE) --no-print-directory power-gates RTL_LIST=$(MEMORY_GATE_DIR)/open/files.f $(MEMORY_GATE_CHECK) \
	    POWER_RUNS=case=workload POWER_DIR=$(MEMORY_GATE_DIR)/open/sim > $(MEMORY_GATE_DIR)/open/check.log 2>&1; then \
	  cat $(MEMORY_GATE_DIR)/open/check.log; \
	  echo "memory-gate-selftest: FAIL, the check passed u_ref_gate held open"; exit 1; \
	fi
	@grep -h '^BENCH FAIL' $(MEMORY_GATE_DIR)/open/sim/run*.log | head -1 | grep '^BENCH FAIL: memory gate: u_ref_mem ' || \
	  (tail -20 $(MEMORY_GATE_DIR)/open/check.log; \
	   echo "memory-gate-selftest: FAIL, the run failed, but not first on the memory gate check of u_ref_mem"; exit 1)
	@echo "memory-gate-selftest: PASS, the check failed on u_ref_gate held open"

# Faults that the testbench alone, with the memory models of macros/ and no probe bound
# into the design, must fail, each with the message that names it. A fault is planted by
# tests/faults/bench_fault.sh in a copy of the RTL (BENCH_FAULT_RTL) or of a memory
# model, and one run of BENCH_FAULT_DESIGN (BENCH_FAULT_RUN, a pattern of its
# plusargs) must fail first with a line that matches BENCH_FAULT_SAYS.
BENCH_FAULTS := open closed stray drop still rules-1.2 store-1.2
BENCH_FAULT_NETLIST_FAULTS := rules-1.2-netlist-3.0

BENCH_FAULT_RTL_open = 1.2
BENCH_FAULT_RUN_open = case=grid
BENCH_FAULT_DESIGN_open = eco/design-1.2.json
BENCH_FAULT_SAYS_open = ^BENCH FAIL: power rule: u_ref_mem: its clock pin .*u_ref_mem.*\.clk rose at edge [0-9]* without an access

BENCH_FAULT_RTL_closed = 1.2
BENCH_FAULT_RUN_closed = case=grid
BENCH_FAULT_DESIGN_closed = eco/design-1.2.json
BENCH_FAULT_SAYS_closed = ^BENCH FAIL: power rule: u_dac_mem: chip enable high before edge [0-9]*, but no rising edge reported at its clock pin

BENCH_FAULT_RTL_stray = 1.2
BENCH_FAULT_RUN_stray = case=grid
BENCH_FAULT_DESIGN_stray = eco/design-1.2.json
BENCH_FAULT_SAYS_stray = ^BENCH FAIL: power rule: the clock pin .*u_lb_mem.*\.clk rose at [0-9.]* ns, which belongs to no core edge

BENCH_FAULT_RTL_drop = 1.2
BENCH_FAULT_MODEL_drop = fakeram_256x64
BENCH_FAULT_RUN_drop = case=grid
BENCH_FAULT_DESIGN_drop = eco/design-1.2.json
BENCH_FAULT_SAYS_drop = ^BENCH FAIL: power rule: u_dac_mem: chip enable high before edge [0-9]*, but no rising edge reported at its clock pin

# an ungated build: the 1.1 RTL under its own rule set
BENCH_FAULT_RTL_still = 1.1
BENCH_FAULT_RUN_still = case=grid
BENCH_FAULT_DESIGN_still = eco/design-1.1.json
BENCH_FAULT_SAYS_still = ^BENCH FAIL: power rule: u_lb_mem: chip enable high before edge [0-9]*, but no rising edge reported at its clock pin

# no fault planted: the rule set of gated memory clocks on the ungated 1.1 RTL and on
# the routed 3.0 netlist fails at the first memory clock edge without an access
BENCH_FAULT_RTL_rules-1.2 = 1.1
BENCH_FAULT_RUN_rules-1.2 = case=grid
BENCH_FAULT_DESIGN_rules-1.2 = eco/design-1.2.json
BENCH_FAULT_SAYS_rules-1.2 = ^BENCH FAIL: power rule: u_[a-z0-9_]*: its clock pin .*\.clk rose at edge [0-9]* without an access

BENCH_FAULT_RTL_rules-1.2-netlist-3.0 = 1.1
BENCH_FAULT_NETLIST_rules-1.2-netlist-3.0 = $(FLOW_WORK)/results/asap7/iqc/compact/6_final.v
BENCH_FAULT_RUN_rules-1.2-netlist-3.0 = case=grid
BENCH_FAULT_DESIGN_rules-1.2-netlist-3.0 = eco/design-1.2.json
BENCH_FAULT_SAYS_rules-1.2-netlist-3.0 = $(BENCH_FAULT_SAYS_rules-1.2)

# no fault planted: the 1.2 RTL, whose intact test skips the accumulator bits, loads the
# word that the upset of restore_1_3 damaged and strobes, where the 1.3 vectors expect a
# failed restore (design review, Release 3.1 review)
BENCH_FAULT_RTL_store-1.2 = 1.2
BENCH_FAULT_RUN_store-1.2 = case=restore_1_3
BENCH_FAULT_DESIGN_store-1.2 = eco/design-1.3.json
BENCH_FAULT_SAYS_store-1.2 = ^BENCH FAIL: op [0-9]* RESTORE: 1 strobes; expected 0

BENCH_FAULT_LIST_1.1 = $(ECO_RTL_LIST)
BENCH_FAULT_LIST_1.2 = $(LP_RTL_LIST)

# the faults that need only sources, in CI; the netlist one in the own checks of 3.1
bench-faults: $(addprefix bench-fault-,$(BENCH_FAULTS))

.PHONY: $(addprefix bench-fault-,$(BENCH_FAULTS) $(BENCH_FAULT_NETLIST_FAULTS))

$(addprefix bench-fault-,$(BENCH_FAULTS) $(BENCH_FAULT_NETLIST_FAULTS)): bench-fault-%: $(LP_RTL_LIST) $(ECO_RTL_LIST) $(VERIF_CELL_MODELS)
	@dir=$(BENCH_FAULT_DIR)/$*; base=build/eco/$(BENCH_FAULT_RTL_$*); \
	rm -rf $$dir && mkdir -p $$dir/macros && cp -r $$base/rtl $$dir/rtl && cp macros/*.sv $$dir/macros/ && \
	sed "s#^$$base/rtl/#$$dir/rtl/#" $(BENCH_FAULT_LIST_$(BENCH_FAULT_RTL_$*)) > $$dir/files.f && \
	case "$*" in \
	  rules-1.2*) echo "bench-fault-$*: no fault planted, the rule set of the runs is the fault" ;; \
	  store-1.2) echo "bench-fault-$*: no fault planted, the 1.2 RTL under the 1.3 vectors" ;; \
	  drop) sh $(BENCH_FAULT_SCRIPT) $* $$dir/macros/$(BENCH_FAULT_MODEL_drop).sv ;; \
	  *) sh $(BENCH_FAULT_SCRIPT) $* $$dir/rtl/iqc.sv ;; \
	esac || exit 1; \
	models="$$dir/macros/iqc_power_probe_pkg.sv $(foreach memory,$(VERIF_MEMORIES),$$dir/macros/$(memory).sv)"; \
	if $(MAKE) --no-print-directory power-gates RTL_LIST=$$dir/files.f POWER_DESIGN=$(BENCH_FAULT_DESIGN_$*) \
	    $(if $(BENCH_FAULT_NETLIST_$*),NETLIST=$(BENCH_FAULT_NETLIST_$*)) \
	    POWER_MACRO_MODELS="$$models" POWER_GATE_PROBES= POWER_PASS= POWER_RUNS='$(BENCH_FAULT_RUN_$*)' \
	    POWER_DIR=$$dir/sim > $$dir/bench.log 2>&1; then \
	  tail -20 $$dir/bench.log; \
	  echo "bench-fault-$*: FAIL, the bench passed"; exit 1; \
	fi; \
	first=$$(grep -h '^BENCH FAIL' $$dir/sim/run*.log | head -1); \
	if echo "$$first" | grep -q -- '$(BENCH_FAULT_SAYS_$*)'; then \
	  echo "bench-fault-$*: PASS, the bench failed with: $$first"; \
	else \
	  tail -20 $$dir/bench.log; \
	  echo "bench-fault-$*: FAIL, the first failure is not the expected one: $${first:-none}"; exit 1; \
	fi
