# Release 3.1: the six memory clock gates of the 1.2 RTL, judged at the memories' clock pins

MEMORY_GATE_MONITOR := tests/gates/iqc_memory_gate_monitor.sv
MEMORY_GATE_MODELS := macros/iqc_power_probe_pkg.sv macros/core_probe/iqc_core_fall_pkg.sv \
  $(foreach memory,$(VERIF_MEMORIES),macros/core_probe/$(memory).sv)
MEMORY_GATE_BIND := macros/core_probe/iqc_core_fall.sv
MEMORY_GATE_DIR := $(VERIF_DIR)/memory_gate_mutants

# The stand-in memory models report to the bench at its core clock, which the bound
# module drives; the models of macros/ stop every run of the 1.2 RTL at its second edge.
MEMORY_GATE_BENCH = POWER_DESIGN=eco/design-1.2.json POWER_MACRO_MODELS='$(MEMORY_GATE_MODELS)'
MEMORY_GATE_CHECK = $(MEMORY_GATE_BENCH) POWER_EXTRA_FILES='$(MEMORY_GATE_BIND) $(MEMORY_GATE_MONITOR)' \
  POWER_MORE_PASS='^memory gates: checked' POWER_REPORT='^(power totals|memory gates: (total|checked))'

.PHONY: power-gates-1.2 memory-gate-selftest memory-gate-closed-mutant

# every run of the 1.2 design with the loop gates probed and the memory gates judged,
# on the patched RTL or on NETLIST=
power-gates-1.2: $(LP_RTL_LIST)
	$(MAKE) --no-print-directory power-gates RTL_LIST=$(LP_RTL_LIST) $(MEMORY_GATE_CHECK) \
	  POWER_DIR=$(VERIF_DIR)/power_gates_1.2$(if $(NETLIST),_netlist)

# Scratch copy of the 1.2 RTL with one line of iqc.sv changed by the sed script
# MEMORY_GATE_EDIT_name; a script that changes no line or more than one stops here.
MEMORY_GATE_EDIT_open = /u_ref_gate (/,/);/ s/(ref_ce)/(1'b1)/
MEMORY_GATE_EDIT_closed = /u_dac_gate (/,/);/ s/(dac_ce)/(dac_ce \&\& !dac_we)/

define memory_gate_mutant
	rm -rf $(MEMORY_GATE_DIR)/$(1)
	mkdir -p $(MEMORY_GATE_DIR)/$(1)
	cp -r $(LP_WORK)/rtl $(MEMORY_GATE_DIR)/$(1)/rtl
	sed -i "$(MEMORY_GATE_EDIT_$(1))" $(MEMORY_GATE_DIR)/$(1)/rtl/iqc.sv
	@diff $(LP_WORK)/rtl/iqc.sv $(MEMORY_GATE_DIR)/$(1)/rtl/iqc.sv > $(MEMORY_GATE_DIR)/$(1)/change.diff; \
	  test "$$(grep -c '^>' $(MEMORY_GATE_DIR)/$(1)/change.diff)" = 1 || \
	  (echo "memory gate mutant $(1): the edit changed $$(grep -c '^>' $(MEMORY_GATE_DIR)/$(1)/change.diff) lines, not 1"; exit 1)
	@sed -n 's/^> *//p' $(MEMORY_GATE_DIR)/$(1)/change.diff | sed 's/^/memory gate mutant $(1): /'
	sed 's#^build/eco/$(LP_NAME)/rtl/#$(MEMORY_GATE_DIR)/$(1)/rtl/#' $(LP_RTL_LIST) > $(MEMORY_GATE_DIR)/$(1)/files.f
endef

# u_ref_gate held open: the bench passes, because it sees only the chip enables, and
# the memory gate check must fail on a clock edge of u_ref_mem without an access.
memory-gate-selftest: $(LP_RTL_LIST) $(VERIF_CELL_MODELS)
	$(call memory_gate_mutant,open)
	@if $(MAKE) --no-print-directory power-gates RTL_LIST=$(MEMORY_GATE_DIR)/open/files.f $(MEMORY_GATE_CHECK) \
	    POWER_RUNS=case=workload POWER_DIR=$(MEMORY_GATE_DIR)/open/sim > $(MEMORY_GATE_DIR)/open/check.log 2>&1; then \
	  cat $(MEMORY_GATE_DIR)/open/check.log; \
	  echo "memory-gate-selftest: FAIL, the check passed u_ref_gate held open"; exit 1; \
	fi
	@grep -h '^BENCH FAIL' $(MEMORY_GATE_DIR)/open/sim/run*.log | head -1 | grep '^BENCH FAIL: memory gate: u_ref_mem ' || \
	  (tail -20 $(MEMORY_GATE_DIR)/open/check.log; \
	   echo "memory-gate-selftest: FAIL, the run failed, but not first on the memory gate check of u_ref_mem"; exit 1)
	@echo "memory-gate-selftest: PASS, the check failed on u_ref_gate held open"

# u_dac_gate closed for writes: the sign-off bench alone, with the stand-in models and
# no probe bound into the design, must fail.
memory-gate-closed-mutant: $(LP_RTL_LIST) $(VERIF_CELL_MODELS)
	$(call memory_gate_mutant,closed)
	@if $(MAKE) --no-print-directory power-gates RTL_LIST=$(MEMORY_GATE_DIR)/closed/files.f $(MEMORY_GATE_BENCH) \
	    POWER_GATE_PROBES= POWER_PASS= POWER_EXTRA_FILES=$(MEMORY_GATE_BIND) \
	    POWER_RUNS=case=workload POWER_DIR=$(MEMORY_GATE_DIR)/closed/sim > $(MEMORY_GATE_DIR)/closed/bench.log 2>&1; then \
	  cat $(MEMORY_GATE_DIR)/closed/bench.log; \
	  echo "memory-gate-closed-mutant: FAIL, the bench passed u_dac_gate closed for writes"; exit 1; \
	fi
	@grep -h '^BENCH FAIL' $(MEMORY_GATE_DIR)/closed/sim/run*.log | head -1 | grep . || \
	  (tail -20 $(MEMORY_GATE_DIR)/closed/bench.log; \
	   echo "memory-gate-closed-mutant: FAIL, the run failed with no bench failure line"; exit 1)
	@echo "memory-gate-closed-mutant: PASS, the bench failed on u_dac_gate closed for writes"
