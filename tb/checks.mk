# Netlist simulations: scan shift, unknown control outputs after reset, latency bounds

VERIF_BUILD ?= $(BUILD)/verif
TOP_BUILD ?= $(BUILD)/aare_bin
LANE_VIEWS ?= $(BUILD)/bin_lane/views
COMPACTOR_VIEWS ?= $(BUILD)/bin_compactor/views
TOP_NETLIST ?= $(TOP_BUILD)/aare_bin.v
LANE_NETLIST ?= $(LANE_VIEWS)/bin_lane.v
COMPACTOR_NETLIST ?= $(COMPACTOR_VIEWS)/bin_compactor.v
NETLISTS = $(TOP_NETLIST) $(LANE_NETLIST) $(COMPACTOR_NETLIST)

# The kit's cell models are read where they lie. Their folder also holds a
# rewrite of the plain flip-flops for another simulator, which would define
# those cells twice.
CELL_MODELS := $(KIT)/verilog/stdcell
KIT_CELLS = $(filter-out %/dff.v,$(sort $(wildcard $(CELL_MODELS)/*.v)))
MACRO_MODELS := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
# The design and bench files, which an ECO's checks take from its patched copy
DESIGN_JSON ?= designs/aare_bin.json
TB_DIR ?= tb
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_RTL ?= $(DESIGN_RTL)
SIM_TIMEOUT ?= 1800

# Verdict of a testbench log: BENCH PASS, and no error before it
bench_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e 'error:' $(1)

# $(call netlist_files,work folder,testbench files)
define netlist_files
mkdir -p $(1)
python3 scripts/netlist.py cells $(1)/cells.v $(CELL_MODELS) $(NETLISTS) > $(1)/cells.log 2>&1 \
	|| { cat $(1)/cells.log; exit 1; }
printf '%s\n' $(KIT_CELLS) $(1)/cells.v $(MACRO_MODELS) $(NETLISTS) $(2) > $(1)/files.f
endef

.PHONY: scan-sim xcheck latency-netlist corner_crossing header-cases header-backlog

# Every chain counted in the netlists, then shifted from an unknown start
scan-sim: $(NETLISTS) scripts/netlist.py $(TB_DIR)/aare_bin_scan_tb.sv
	$(call netlist_files,$(VERIF_BUILD)/scan,$(TB_DIR)/aare_bin_scan_tb.sv)
	@failed=0; \
	python3 scripts/netlist.py chains aare_bin $(VERIF_BUILD)/scan/chains.args $(NETLISTS) \
		> $(VERIF_BUILD)/scan/chains.log 2>&1 || failed=1; \
	echo "Chains in the netlists:"; cat $(VERIF_BUILD)/scan/chains.log; \
	timeout $(SIM_TIMEOUT) $(call simulate,$(VERIF_BUILD)/scan/files.f,aare_bin_scan_tb,$(VERIF_BUILD)/scan/sim.log,$$(cat $(VERIF_BUILD)/scan/chains.args)) \
		|| failed=1; \
	echo "Scan shift:"; grep -v -e '^FIGURE' -e 'warning' $(VERIF_BUILD)/scan/sim.log; \
	$(call bench_passed,$(VERIF_BUILD)/scan/sim.log) || failed=1; \
	if [ $$failed = 0 ]; then echo "scan-sim PASS"; else echo "scan-sim FAIL"; fi; exit $$failed

# Control outputs after the minimum reset, on the RTL and on the final netlists
xcheck: $(XCHECK_RTL) $(NETLISTS) scripts/netlist.py $(TB_DIR)/aare_bin_xcheck_tb.sv $(TB_DIR)/aare_ref_pkg.sv
	$(call netlist_files,$(VERIF_BUILD)/xcheck_netlist,$(TB_DIR)/aare_ref_pkg.sv $(TB_DIR)/aare_bin_xcheck_tb.sv)
	mkdir -p $(VERIF_BUILD)/xcheck_rtl
	printf '%s\n' $(KIT_CELLS) $(MACRO_MODELS) $(XCHECK_RTL) $(TB_DIR)/aare_ref_pkg.sv $(TB_DIR)/aare_bin_xcheck_tb.sv \
		> $(VERIF_BUILD)/xcheck_rtl/files.f
	@failed=0; \
	for level in rtl netlist; do \
		log=$(VERIF_BUILD)/xcheck_$$level/sim.log; \
		timeout $(SIM_TIMEOUT) $(call simulate,$(VERIF_BUILD)/xcheck_$$level/files.f,aare_bin_xcheck_tb,$$log,+period_ns=0.943) || failed=1; \
		echo "$$level:"; grep -v -e '^FIGURE' -e 'warning' $$log; \
		$(call bench_passed,$$log) || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "xcheck PASS"; else echo "xcheck FAIL"; fi; exit $$failed

# Both latency bounds, measured at the record store macros of the lane netlist
latency-netlist: $(NETLISTS) scripts/netlist.py $(TB_DIR)/aare_bin_latency_tb.sv $(TB_DIR)/aare_ref_pkg.sv
	$(call netlist_files,$(VERIF_BUILD)/latency,$(TB_DIR)/aare_ref_pkg.sv $(TB_DIR)/aare_bin_latency_tb.sv)
	@failed=0; \
	timeout $(SIM_TIMEOUT) $(call simulate,$(VERIF_BUILD)/latency/files.f,aare_bin_latency_tb,$(VERIF_BUILD)/latency/sim.log,+period_ns=0.943,NETLIST) \
		|| failed=1; \
	grep -v -e 'warning' $(VERIF_BUILD)/latency/sim.log; \
	$(call bench_passed,$(VERIF_BUILD)/latency/sim.log) || failed=1; \
	if [ $$failed = 0 ]; then echo "latency-netlist PASS"; else echo "latency-netlist FAIL"; fi; exit $$failed

# The single diagonals of review finding R27 on the RTL
corner_crossing: $(DESIGN_RTL) $(TB_DIR)/aare_ref_pkg.sv $(TB_DIR)/aare_bin_tb.sv tests/cases/corner_diagonals.txt
	mkdir -p $(VERIF_BUILD)/corner
	printf '%s\n' $(KIT_CELLS) $(MACRO_MODELS) $(DESIGN_RTL) $(TB_DIR)/aare_ref_pkg.sv $(TB_DIR)/aare_bin_tb.sv \
		> $(VERIF_BUILD)/corner/files.f
	@failed=0; \
	timeout $(SIM_TIMEOUT) $(call simulate,$(VERIF_BUILD)/corner/files.f,aare_bin_tb,$(VERIF_BUILD)/corner/sim.log,+test=corner +period_ns=0.943) \
		|| failed=1; \
	grep -e '^ERROR' -e '^BENCH' -e 'corner pass' $(VERIF_BUILD)/corner/sim.log | head -20; \
	$(call bench_passed,$(VERIF_BUILD)/corner/sim.log) || failed=1; \
	if [ $$failed = 0 ]; then echo "corner_crossing PASS"; else echo "corner_crossing FAIL"; fi; exit $$failed

# Header load cases, written by the reference model for the depth of its header queue or for DEPTH
HEADER_CASES := $(addprefix tests/cases/header_,r29.txt shapes.txt glyphs.txt bound.txt)
header-cases: tb/aare_ref_pkg.sv tb/aare_header_cases.sv
	mkdir -p $(VERIF_BUILD)/header_cases
	printf '%s\n' tb/aare_ref_pkg.sv tb/aare_header_cases.sv > $(VERIF_BUILD)/header_cases/files.f
	@failed=0; \
	$(call simulate,$(VERIF_BUILD)/header_cases/files.f,aare_header_cases,$(VERIF_BUILD)/header_cases/sim.log,+cases=tests/cases $(if $(DEPTH),+depth=$(DEPTH))) \
		|| failed=1; \
	grep -v -e 'warning' $(VERIF_BUILD)/header_cases/sim.log; \
	grep -q '^header cases written' $(VERIF_BUILD)/header_cases/sim.log || failed=1; \
	if [ $$failed = 0 ]; then echo "header-cases PASS"; else echo "header-cases FAIL"; fi; exit $$failed

# Scan load of the workload, edge and header load passes and of the latency bench on the RTL, with the
# top-level bench probing the compactor's ports for the scan steps
HEADER_RUNS := workload edge headers
header-backlog: $(DESIGN_RTL) tb/aare_ref_pkg.sv tb/aare_bin_tb.sv tb/aare_bin_latency_tb.sv $(HEADER_CASES)
	mkdir -p $(VERIF_BUILD)/backlog
	printf '%s\n' $(KIT_CELLS) $(MACRO_MODELS) $(DESIGN_RTL) tb/aare_ref_pkg.sv tb/aare_bin_tb.sv \
		> $(VERIF_BUILD)/backlog/files.f
	printf '%s\n' $(KIT_CELLS) $(MACRO_MODELS) $(DESIGN_RTL) tb/aare_ref_pkg.sv tb/aare_bin_latency_tb.sv \
		> $(VERIF_BUILD)/backlog/latency_files.f
	@failed=0; \
	for run in $(HEADER_RUNS); do \
		log=$(VERIF_BUILD)/backlog/$$run.log; \
		timeout $(SIM_TIMEOUT) $(call simulate,$(VERIF_BUILD)/backlog/files.f,aare_bin_tb,$$log,+test=$$run +period_ns=0.943,SCAN_PROBES) \
			|| failed=1; \
		echo "$$run:"; grep -e '^scan of' -e '^headers:' -e '^ERROR' -e '^BENCH' $$log; \
		$(call bench_passed,$$log) || failed=1; \
	done; \
	log=$(VERIF_BUILD)/backlog/latency.log; \
	timeout $(SIM_TIMEOUT) $(call simulate,$(VERIF_BUILD)/backlog/latency_files.f,aare_bin_latency_tb,$$log,+period_ns=0.943) \
		|| failed=1; \
	echo "latency:"; grep -e '^scan of' -e '^ERROR' -e '^BENCH' $$log; \
	$(call bench_passed,$$log) || failed=1; \
	if [ $$failed = 0 ]; then echo "header-backlog PASS"; else echo "header-backlog FAIL"; fi; exit $$failed
