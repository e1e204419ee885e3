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

.PHONY: scan-sim xcheck latency-netlist corner_crossing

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
