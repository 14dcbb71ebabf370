# kit
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_DIR ?= build/checks

# scan shift through every chain, on the placed netlists until the routed ones
# are given; the chain reports come from the stitch
SCAN_NETLIST_sector_engine ?= build/sector_engine/5_3_place.v
SCAN_NETLIST_roif ?= build/roif/5_3_place.v
SCAN_TIMEOUT ?= 600

.PHONY: scan-shift scan-shift-sector_engine scan-shift-roif reset-x

scan-shift-sector_engine:
	$(TCLSH) scripts/scan_shift/run.tcl -level sector_engine \
	  -netlist $(SCAN_NETLIST_sector_engine) -chains build/sector_engine/reports/scan_chains.txt \
	  -liberty $(CELL_LIBERTY) -work $(CHECKS_DIR)/scan_shift/sector_engine \
	  -simulator "$(SIM_RUN)" -timeout $(SCAN_TIMEOUT)

scan-shift-roif:
	$(TCLSH) scripts/scan_shift/run.tcl -level roif \
	  -netlist $(SCAN_NETLIST_roif) -chains build/roif/reports/scan_chains.txt \
	  -partition-netlist $(SCAN_NETLIST_sector_engine) -partition-chains build/sector_engine/reports/scan_chains.txt \
	  -liberty $(CELL_LIBERTY) -work $(CHECKS_DIR)/scan_shift/roif \
	  -simulator "$(SIM_RUN)" -timeout $(SCAN_TIMEOUT)

scan-shift: scan-shift-sector_engine scan-shift-roif

# four-state reset simulation of the rtl
RESET_X_TIMEOUT ?= 300

reset-x:
	$(TCLSH) scripts/reset_x/run.tcl -rtl rtl -kit $(KIT) -work $(CHECKS_DIR)/reset_x \
	  -simulator "$(SIM_RUN)" -timeout $(RESET_X_TIMEOUT)

# probe behind the bench's ports: every RUN against the clk_core run state, and the start state
# of a few registers; the bench itself never reaches inside the design
PROBE_ARGS ?= +test=run_reset
PROBE_DIR := $(CHECKS_DIR)/probe

.PHONY: probe
probe:
	mkdir -p $(PROBE_DIR)
	printf '%s\n' +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  rtl/roif_pkg.sv $(filter-out rtl/roif_pkg.sv,$(RTL_SOURCES)) model/roif_model_pkg.sv tb/roif_bench_pkg.sv tb/roif_tb.sv \
	  tests/run_state_probe.sv '--top-module run_state_probe' > $(PROBE_DIR)/files.f
	$(SIM_RUN) -f $(PROBE_DIR)/files.f $(PROBE_ARGS) +period_ns=$(BENCH_PERIOD) > $(PROBE_DIR)/probe.log 2>&1 \
	  || { grep -E 'probe|BENCH' $(PROBE_DIR)/probe.log; exit 1; }
	grep -E 'probe|BENCH' $(PROBE_DIR)/probe.log
	grep -q 'PROBE PASS' $(PROBE_DIR)/probe.log

# the hand-off views of each level read back in a fresh timing session, as chip
# integration reads them, and held to the final database and the flow's own figures;
# READBACK_VIEWS names another folder to read a changed copy of the views
READBACK_VIEWS ?= build/handoff
STA_RUN ?= sta -no_init -exit
LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
sector_engine_READBACK := -supply-layer TopMetal1 -boundary 1
roif_READBACK = -supply-layer TopMetal2 -blocks $(READBACK_VIEWS)/sector_engine \
  -partition-gds $(READBACK_VIEWS)/sector_engine/sector_engine.gds

.PHONY: readback readback-sector_engine readback-roif
readback-sector_engine readback-roif: readback-%:
	$(TCLSH) scripts/readback/run.tcl -level $* -views $(READBACK_VIEWS)/$* -reference build/$*/reports \
	  -odb build/$*/8_final.odb $($*_READBACK) -map $(LAYER_MAP) -sta "$(STA_RUN)" -pnr "$(PNR_RUN)" \
	  -python $(PYTHON_EXE) -work $(CHECKS_DIR)/readback/$*

readback: handoff
	@failed=""; \
	  for level in sector_engine roif; do \
	    $(MAKE) --no-print-directory readback-$$level || failed="$$failed readback-$$level"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "readback FAIL:$$failed"; exit 1; fi; \
	  echo "readback PASS"
