# Equivalence with eqcheck, scan shift and reset simulations with Poppy

EQCHECK_EXE ?= eqcheck
POPPY_EXE ?= poppy
VERIF_THREADS ?= 4
VERIF_SEED ?= 1
VERIF_DIR := $(CURDIR)/build/verif

# the libraries that synthesis reads, and the memories' models
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
VERIF_MEMORIES = fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28
VERIF_LIBS = $(foreach vt,LVT RVT SLVT,$(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
  $(foreach memory,$(VERIF_MEMORIES),$(NLDM_DIR)/$(memory).lib)
VERIF_MACRO_MODELS = $(CURDIR)/macros/iqc_power_probe_pkg.sv $(foreach memory,$(VERIF_MEMORIES),$(CURDIR)/macros/$(memory).sv)
VERIF_CELL_MODELS := $(VERIF_DIR)/models/cells.v

verif_comma := ,
verif_empty :=
verif_space := $(verif_empty) $(verif_empty)

.PHONY: equiv scan-sim scan-stitch-scratch reset-sim power-gates

# cell models at every threshold, from the kit's RVT models
$(VERIF_CELL_MODELS): scripts/scan_cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_cell_models.py --model-dir $(PLATFORM_DIR)/verilog/stdcell \
	  $(foreach suffix,L R SL,--empty TAPCELL_ASAP7_75t_$(suffix)) $@

# equivalence of the placed netlist and the RTL
# eqcheck refuses a path through a symbolic link, which build/ is, and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
EQUIV_DB ?= $(FLOW_RESULTS)/3_place.odb
EQUIV_NETLIST ?=
EQUIV_WALL_S ?= 1800
EQUIV_DIR = $(realpath $(CURDIR)/build)/verif/equiv
EQUIV_JOB_LIBS = $(subst $(verif_space),$(verif_comma) ,$(patsubst %,'%',$(VERIF_LIBS)))

equiv:
	@test -f $(SYNTH_DIR)/stages/hints.lec || (echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1)
	@ls $(VERIF_LIBS) > /dev/null
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
ifeq ($(EQUIV_NETLIST),)
	@test -f $(EQUIV_DB) || (echo "equiv: no layout database $(EQUIV_DB)"; exit 1)
	LAYOUT_DB=$(EQUIV_DB) NETLIST=$(EQUIV_DIR)/layout.v $(PNR_EXE) -no_init -threads $(VERIF_THREADS) \
	  -exit scripts/equiv_netlist.tcl > $(EQUIV_DIR)/layout.log 2>&1 || (cat $(EQUIV_DIR)/layout.log; exit 1)
else
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/layout.v
endif
	$(PYTHON) scripts/equiv_netlist_copy.py --top iqc --port scan_out --tie 'SDF*/SI=0' \
	  $(EQUIV_DIR)/layout.v $(EQUIV_DIR)/in/netlist.v
	$(SYNTH_EXE) ref --top iqc $(addprefix --lib ,$(VERIF_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v -f $(RTL_LIST) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (cat $(EQUIV_DIR)/ref.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s#@LIBS@#$(EQUIV_JOB_LIBS)#" -e "s#@THREADS@#$(VERIF_THREADS)#" -e "s#@WALL_S@#$(EQUIV_WALL_S)#" \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equiv: eqcheck exit $$status, see $(EQUIV_DIR)"; exit 1; fi

# scan shift simulation of a netlist with stitched chains
NETLIST ?=
CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_DIR = $(VERIF_DIR)/scan_sim

scan-sim: $(VERIF_CELL_MODELS)
	@test -n "$(NETLIST)" || (echo "scan-sim: give NETLIST=, a netlist with stitched chains"; exit 1)
	@test -f $(NETLIST) || (echo "scan-sim: no netlist $(NETLIST)"; exit 1)
	@test -f $(CHAINS) || (echo "scan-sim: no chain report $(CHAINS)"; exit 1)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chain_include.py $(CHAINS) $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' $(VERIF_CELL_MODELS) $(abspath $(NETLIST)) $(VERIF_MACRO_MODELS) $(CURDIR)/tb/scan_shift_tb.sv \
	  > $(SCAN_DIR)/files.f
	@cd $(SCAN_DIR) && $(POPPY_EXE) sim -f files.f --top scan_shift_tb -nospecify --threads $(VERIF_THREADS) \
	  --seed $(VERIF_SEED) > sim.log 2>&1; status=$$?; grep -v 'warning' sim.log | tail -25; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' sim.log; then echo "scan-sim: failed, see $(SCAN_DIR)/sim.log"; exit 1; fi

# Chains stitched into a copy of the placed database by the flow's stitch script, for
# scan-sim until the flow writes its own. It takes the first global placement, before
# repair buffers scan_en.
STITCH_DB ?= $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
STITCH_DIR = $(VERIF_DIR)/stitch

scan-stitch-scratch:
	@test -f $(STITCH_DB) || (echo "scan-stitch-scratch: no layout database $(STITCH_DB)"; exit 1)
	rm -rf $(STITCH_DIR)
	mkdir -p $(STITCH_DIR)
	REPORTS_DIR=$(STITCH_DIR) LAYOUT_DB=$(STITCH_DB) STITCH_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl \
	  NETLIST=$(STITCH_DIR)/stitched.v $(PNR_EXE) -no_init -threads $(VERIF_THREADS) \
	  -exit scripts/scan_stitch_scratch.tcl > $(STITCH_DIR)/stitch.log 2>&1 || (tail -20 $(STITCH_DIR)/stitch.log; exit 1)
	@grep 'chain' $(STITCH_DIR)/stitch.log

# reset simulation from X, on the RTL and on the synthesized netlist
RESET_NETLIST ?= $(SYNTH_DIR)/iqc.v
RESET_ARGS ?=
RESET_DIR = $(VERIF_DIR)/reset_sim
reset_sim_run = cd $(RESET_DIR)/$(1) && $(POPPY_EXE) sim -f files.f --top reset_x_tb -nospecify --threads $(VERIF_THREADS) \
  --seed $(VERIF_SEED) $(2) $(RESET_ARGS) > sim.log 2>&1; status=$$?; grep -v 'warning' sim.log | tail -12; \
  if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' sim.log; then echo "reset-sim: $(1) failed, see $(RESET_DIR)/$(1)/sim.log"; exit 1; fi

reset-sim: $(VERIF_CELL_MODELS)
	@test -f $(RESET_NETLIST) || (echo "reset-sim: no netlist $(RESET_NETLIST)"; exit 1)
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)/rtl $(RESET_DIR)/netlist
	printf '%s\n' $(VERIF_CELL_MODELS) $(abspath $(RTL_FILES)) $(VERIF_MACRO_MODELS) $(CURDIR)/tb/reset_x_tb.sv \
	  > $(RESET_DIR)/rtl/files.f
	printf '%s\n' $(VERIF_CELL_MODELS) $(abspath $(RESET_NETLIST)) $(VERIF_MACRO_MODELS) $(CURDIR)/tb/reset_x_tb.sv \
	  > $(RESET_DIR)/netlist/files.f
	@echo "reset-sim: RTL"
	@$(call reset_sim_run,rtl,)
	@echo "reset-sim: netlist $(RESET_NETLIST)"
	@$(call reset_sim_run,netlist,+define+RESET_NETLIST)

# The sign-off bench on the RTL with probes bound into the kit's clock-gate cells, so
# that the power monitor also holds the four gates to their rules. Sign-off's bench
# may not bind into the design, so only this check covers the gates. POWER_DESIGN
# gives the runs and RTL_LIST the RTL; NETLIST= runs a netlist with the cell models.
# A release may swap the memory models, add files after the bench and ask for a
# further line in every passing log (POWER_MORE_PASS); with POWER_GATE_PROBES and
# POWER_PASS emptied it is the bench alone.
POWER_DESIGN ?= design.json
POWER_DIR ?= $(VERIF_DIR)/power_gates
POWER_RUNS ?= .
POWER_MACRO_MODELS ?= $(VERIF_MACRO_MODELS)
POWER_GATE_PROBES ?= $(CURDIR)/tb/iqc_tb_gate_probes.sv
POWER_EXTRA_FILES ?=
POWER_PASS ?= ^power rules: clock gates checked
POWER_MORE_PASS ?=
POWER_REPORT ?= ^power totals
# the folder in which the runs start, whose tests/cases the bench reads
POWER_RUN_DIR ?= $(CURDIR)
POWER_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(POWER_DESIGN)'))['bench']['files']))")
# the bench imports the RTL's package, which a netlist does not carry
POWER_DUT = $(if $(NETLIST),$(abspath $(filter %_pkg.sv,$(RTL_FILES)) $(NETLIST)),$(abspath $(RTL_FILES)))

power-gates: $(VERIF_CELL_MODELS)
	@test -f $(POWER_DESIGN) || (echo "power-gates: no design description $(POWER_DESIGN)"; exit 1)
	@test -z "$(NETLIST)" || test -f $(NETLIST) || (echo "power-gates: no netlist $(NETLIST)"; exit 1)
	@test -n "$(NETLIST)" || test -n "$(RTL_FILES)" || (echo "power-gates: no RTL in $(RTL_LIST)"; exit 1)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(VERIF_CELL_MODELS) $(abspath $(POWER_MACRO_MODELS)) $(POWER_DUT) $(abspath $(POWER_BENCH)) \
	  $(abspath $(POWER_GATE_PROBES) $(POWER_EXTRA_FILES)) > $(POWER_DIR)/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(POWER_DESIGN)'))['bench']['plusargs']))" \
	  | grep -E -- '$(POWER_RUNS)' > $(POWER_DIR)/runs.txt || (echo "power-gates: no run matches $(POWER_RUNS)"; exit 1)
	@echo "power-gates: $(POWER_DESIGN) on $(if $(NETLIST),the netlist $(NETLIST),the RTL of $(RTL_LIST))"
	@period=$$($(PYTHON) -c "import json; print(json.load(open('$(POWER_DESIGN)'))['clocks'][0]['period_ns'])"); \
	status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(POWER_DIR)/run$$run.log; \
	  (cd $(POWER_RUN_DIR) && $(POPPY_EXE) sim -f $(POWER_DIR)/files.f --top iqc_tb -nospecify --timescale-override 1ns/1ps \
	    --threads $(VERIF_THREADS) --seed $(VERIF_SEED) \
	    --two-state=random:$(VERIF_SEED) --two-state-module iqc $$args +period_ns=$$period) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
	     grep -q '$(or $(POWER_PASS),^BENCH PASS)' $$log && grep -q '$(or $(POWER_MORE_PASS),^BENCH PASS)' $$log; then \
	    echo "power-gates: $$args: $$(grep '^power rules: clock gates' $$log)"; \
	    grep -h -E '$(POWER_REPORT)' $$log; \
	  else \
	    echo "power-gates: $$args: failed, see $$log"; grep -h 'BENCH FAIL' $$log; status=1; \
	  fi; \
	done < $(POWER_DIR)/runs.txt; \
	exit $$status

# The tap store's word check of the 1.3 RTL on its own, under every tag nibble, against
# every flip and burst of up to four bits; the self-test leaves accumulator bit 23 out of
# the parity in a copy, which must fail
STORE_CHECK_RTL ?= $(CURDIR)/build/eco/1.3/rtl
STORE_CHECK_DIR = $(VERIF_DIR)/store_check
STORE_CHECK_TB = $(CURDIR)/tests/store_check/iqc_store_check_tb.sv
store_check_run = cd $(STORE_CHECK_DIR)/$(1) && $(POPPY_EXE) sim -f files.f --top iqc_store_check_tb -nospecify \
  --threads 1 --seed $(VERIF_SEED) > sim.log 2>&1

.PHONY: store-check-unit store-check-unit-selftest

store-check-unit:
	@test -f $(STORE_CHECK_RTL)/iqc_store_check.sv || (echo "store-check-unit: no $(STORE_CHECK_RTL)/iqc_store_check.sv"; exit 1)
	rm -rf $(STORE_CHECK_DIR)/unit
	mkdir -p $(STORE_CHECK_DIR)/unit
	printf '%s\n' $(STORE_CHECK_RTL)/iqc_pkg.sv $(STORE_CHECK_RTL)/iqc_store_check.sv $(STORE_CHECK_TB) \
	  > $(STORE_CHECK_DIR)/unit/files.f
	@$(call store_check_run,unit); status=$$?; grep -E '^(store check|STORE CHECK)' $(STORE_CHECK_DIR)/unit/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^STORE CHECK PASS' $(STORE_CHECK_DIR)/unit/sim.log || \
	     grep -q 'STORE CHECK FAIL' $(STORE_CHECK_DIR)/unit/sim.log; then \
	    echo "store-check-unit: failed, see $(STORE_CHECK_DIR)/unit/sim.log"; exit 1; fi

store-check-unit-selftest:
	@test -f $(STORE_CHECK_RTL)/iqc_store_check.sv || (echo "store-check-unit-selftest: no $(STORE_CHECK_RTL)/iqc_store_check.sv"; exit 1)
	rm -rf $(STORE_CHECK_DIR)/mutant
	mkdir -p $(STORE_CHECK_DIR)/mutant
	sed 's/bit_index < ACC_WIDTH;/bit_index < ACC_WIDTH - 1;/' $(STORE_CHECK_RTL)/iqc_store_check.sv \
	  > $(STORE_CHECK_DIR)/mutant/iqc_store_check.sv
	@! cmp -s $(STORE_CHECK_RTL)/iqc_store_check.sv $(STORE_CHECK_DIR)/mutant/iqc_store_check.sv || \
	  (echo "store-check-unit-selftest: the mutant changed nothing"; exit 1)
	printf '%s\n' $(STORE_CHECK_RTL)/iqc_pkg.sv $(STORE_CHECK_DIR)/mutant/iqc_store_check.sv $(STORE_CHECK_TB) \
	  > $(STORE_CHECK_DIR)/mutant/files.f
	@$(call store_check_run,mutant); \
	  if grep -q '^STORE CHECK PASS' $(STORE_CHECK_DIR)/mutant/sim.log || \
	     ! grep -q '^STORE CHECK FAIL' $(STORE_CHECK_DIR)/mutant/sim.log; then \
	    tail -5 $(STORE_CHECK_DIR)/mutant/sim.log; \
	    echo "store-check-unit-selftest: FAIL, the testbench passed a check without accumulator bit 23"; exit 1; \
	  else grep -m1 '^STORE CHECK FAIL' $(STORE_CHECK_DIR)/mutant/sim.log; \
	    echo "store-check-unit-selftest: the check without accumulator bit 23 fails, as it must"; fi

# Directed testbench of the window end without commit, of a core reset just before a
# commit's strobe and of the memory accesses of both passes, on the RTL that
# RTL=<folder>/files.f lists (1.5 when not given). On the 1.3 RTL items 1 and 2 must fail,
# each seen in its own DIRECTED FAIL line; on the 1.4 RTL at I = 4 item 3 must fail on the
# filtered-reference reads.
DIRECTED_RTL = $(abspath $(or $(RTL),build/eco/1.5))
DIRECTED_TB = $(CURDIR)/tests/directed/iqc_directed_tb.sv
DIRECTED_FAULTY_RTL ?= $(CURDIR)/build/eco/1.3
DIRECTED_ARGS ?=
DIRECTED_WALL_S ?= 180
directed_files = printf '%s\n' $(VERIF_CELL_MODELS) $(VERIF_MACRO_MODELS) > $(2)/files.f; \
  grep -v '^\s*\(\#\|//\|$$\)' $(1)/files.f | sed 's\#^\([^/]\)\#$(CURDIR)/\1\#' >> $(2)/files.f; \
  echo $(DIRECTED_TB) >> $(2)/files.f
directed_run = cd $(1) && timeout $(DIRECTED_WALL_S) $(POPPY_EXE) sim -f files.f --top iqc_directed_tb -nospecify \
  --timescale-override 1ns/1ps --threads $(VERIF_THREADS) --seed $(VERIF_SEED) \
  --two-state=random:$(VERIF_SEED) --two-state-module iqc $(2) > sim.log 2>&1; status=$$?; \
  if [ $$status -eq 124 ]; then echo "directed: no verdict within $(DIRECTED_WALL_S) s"; fi; \
  grep -q '^directed: end of run' sim.log || grep -v 'warning' sim.log | tail -20

# A copy of the RTL folder FROM with the package's update interval set to I, in TO:
# $(call interval_copy,FROM,I,TO). The copy fails when the package line is not found.
interval_copy = rm -rf $(3) && mkdir -p $(3) && cp -r $(1)/rtl $(3)/rtl && \
  sed -i 's/^\(  localparam int IQC_INTERVAL = \)[0-9][0-9]*;/\1$(2);/' $(3)/rtl/iqc_pkg.sv && \
  grep -q '^  localparam int IQC_INTERVAL = $(2);' $(3)/rtl/iqc_pkg.sv && \
  sed 's\#^build/eco/[^/]*/rtl/\#$(3)/rtl/\#' $(1)/files.f > $(3)/files.f

.PHONY: directed directed-intervals directed-1.3-fails directed-1.4-fails

directed: $(VERIF_CELL_MODELS) $(DIRECTED_RTL)/files.f
	@test -f $(DIRECTED_RTL)/files.f || (echo "directed: no $(DIRECTED_RTL)/files.f"; exit 1)
	rm -rf $(VERIF_DIR)/directed_$(notdir $(DIRECTED_RTL))
	mkdir -p $(VERIF_DIR)/directed_$(notdir $(DIRECTED_RTL))
	@$(call directed_files,$(DIRECTED_RTL),$(VERIF_DIR)/directed_$(notdir $(DIRECTED_RTL)))
	@echo "directed: the RTL of $(DIRECTED_RTL)/files.f"
	@$(call directed_run,$(VERIF_DIR)/directed_$(notdir $(DIRECTED_RTL)),$(DIRECTED_ARGS)); \
	  grep -E '^(directed|item|DIRECTED)' sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^DIRECTED PASS' sim.log || grep -q 'DIRECTED FAIL' sim.log; then \
	    echo "directed: failed, see $(VERIF_DIR)/directed_$(notdir $(DIRECTED_RTL))/sim.log"; exit 1; fi

directed-1.3-fails: $(VERIF_CELL_MODELS) $(DIRECTED_FAULTY_RTL)/files.f
	rm -rf $(VERIF_DIR)/directed_1.3_fails
	mkdir -p $(VERIF_DIR)/directed_1.3_fails
	@$(call directed_files,$(DIRECTED_FAULTY_RTL),$(VERIF_DIR)/directed_1.3_fails)
	@echo "directed-1.3-fails: the RTL of $(DIRECTED_FAULTY_RTL)/files.f"
	@$(call directed_run,$(VERIF_DIR)/directed_1.3_fails,+items=3); \
	  if ! grep -q '^directed: end of run' sim.log; then \
	    echo "directed-1.3-fails: FAIL, no verdict, see $(VERIF_DIR)/directed_1.3_fails/sim.log"; exit 1; fi; \
	  if grep -q '^DIRECTED PASS' sim.log; then echo "directed-1.3-fails: FAIL, the bench passed"; exit 1; fi; \
	  grep '^directed: end of run' sim.log; \
	  missing=0; \
	  for number in 1 2; do \
	    line=$$(grep -m1 "^DIRECTED FAIL: item $$number: " sim.log); \
	    if [ -n "$$line" ]; then echo "$$line"; \
	    else echo "directed-1.3-fails: FAIL, item $$number passed"; missing=1; fi; \
	  done; \
	  if [ $$missing -ne 0 ] || [ $$status -eq 0 ]; then exit 1; fi; \
	  echo "directed-1.3-fails: both items fail, as they must"

# The directed testbench on copies of the 1.5 RTL at the other legal intervals, I = 3 and 4
# The RTL copies are named by path, because grade/compact_fo.mk, which sets their variables,
# is read after this file.
directed-intervals: $(CURDIR)/build/eco/1.5/files.f
	$(call interval_copy,$(FO_WORK),3,$(CURDIR)/build/eco/1.5-i3)
	$(call interval_copy,$(FO_WORK),4,$(CURDIR)/build/eco/1.5-i4)
	@status=0; \
	$(MAKE) --no-print-directory directed RTL=build/eco/1.5-i3 || status=1; \
	$(MAKE) --no-print-directory directed RTL=build/eco/1.5-i4 || status=1; \
	exit $$status

# Item 3 on a copy of the 1.4 RTL at I = 4, which reads each filtered-reference bank in all
# four cycles of a used slot: the update pass must fail on the reads of both banks.
directed-1.4-fails: $(VERIF_CELL_MODELS) $(CURDIR)/build/eco/1.4/files.f
	$(call interval_copy,$(FO14_WORK),4,$(CURDIR)/build/eco/1.4-i4)
	rm -rf $(VERIF_DIR)/directed_1.4_fails
	mkdir -p $(VERIF_DIR)/directed_1.4_fails
	@$(call directed_files,$(CURDIR)/build/eco/1.4-i4,$(VERIF_DIR)/directed_1.4_fails)
	@echo "directed-1.4-fails: the RTL of build/eco/1.4-i4/files.f (1.4 at I = 4), item 3"
	@$(call directed_run,$(VERIF_DIR)/directed_1.4_fails,+items=4); \
	  if ! grep -q '^directed: end of run' sim.log; then \
	    echo "directed-1.4-fails: FAIL, no verdict, see $(VERIF_DIR)/directed_1.4_fails/sim.log"; exit 1; fi; \
	  if grep -q '^DIRECTED PASS' sim.log; then echo "directed-1.4-fails: FAIL, the bench passed"; exit 1; fi; \
	  grep '^directed: end of run' sim.log; \
	  missing=0; \
	  for memory in u_fr_mem0 u_fr_mem1; do \
	    line=$$(grep -m1 "^DIRECTED FAIL: item 3: .*: $$memory has [0-9]* reads in the update pass" sim.log); \
	    if [ -n "$$line" ]; then echo "$$line"; \
	    else echo "directed-1.4-fails: FAIL, the update-pass reads of $$memory passed"; missing=1; fi; \
	  done; \
	  if [ $$missing -ne 0 ] || [ $$status -eq 0 ]; then exit 1; fi; \
	  echo "directed-1.4-fails: the reads of both banks fail, as they must"
