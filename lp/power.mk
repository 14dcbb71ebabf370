# power at the workload by group of instances, both levels of one build; the defaults are
# release 1.2's, and another build sets the variables of its own databases, dump and RTL
POWER_RELEASE ?= 1.2
POWER_DIR ?= build/power/$(POWER_RELEASE)
POWER_TOP_ODB ?= build/eco/8_final.odb
POWER_TOP_SPEF ?= build/eco/8_final.typ.spef
POWER_PARTITION_ODB ?= build/sector_engine/8_final.odb
POWER_PARTITION_SPEF ?= build/sector_engine/8_final.typ.spef
POWER_PARTITION_VIEWS ?= build/sector_engine/views/sector_engine_typ_1p20V_25C.lib
POWER_SAIF ?= build/checks_eco/activity/workload.saif
POWER_TOP_SCOPE ?= roif_tb/dut
POWER_PARTITION_SCOPE ?= roif_tb/dut/u_engine0
POWER_MIN_COVER ?= 0.95

# sources of the SRAM monitor's run: the release's RTL and bench folders, and what makes them
POWER_RTL ?= build/eco/src/rtl
POWER_BENCH ?= build/eco/src
POWER_SOURCES ?= build/eco/src/stamp

# counts of each SRAM's reads, writes and idle cycles in the bench's workload run on the RTL.
# a capture with no read waiting fails the run, unless POWER_HELD_CAPTURES is 1: release 1.3
# captures an inner bank's held word in place of a repeated read
POWER_HELD_CAPTURES ?= 0
POWER_SRAM_LOG ?= $(POWER_DIR)/sram/workload.log
$(POWER_SRAM_LOG): tests/power_monitor.sv $(POWER_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(POWER_RTL)/roif_pkg.sv $(filter-out $(POWER_RTL)/roif_pkg.sv,$(sort $(wildcard $(POWER_RTL)/*.sv))) \
	  $(POWER_BENCH)/model/roif_model_pkg.sv $(POWER_BENCH)/tb/roif_bench_pkg.sv $(POWER_BENCH)/tb/roif_tb.sv \
	  tests/power_monitor.sv '--top-module roif_tb' > $(@D)/files.f
	$(SIM_RUN) -f $(@D)/files.f +test=workload +period_ns=6.666 > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; exit 1; }
	grep -q '^POWER_SRAM ' $@.new || { echo "FAIL $@: the monitor printed no counts"; exit 1; }
	if [ "$(POWER_HELD_CAPTURES)" = 0 ]; then ! grep '^POWER_SRAM_EXTRA' $@.new; else grep '^POWER_SRAM_EXTRA' $@.new || true; fi
	grep -E '^(FIGURE|POWER_SRAM )' $@.new
	mv $@.new $@

# $(1) level, $(2) database, $(3) typical parasitics, $(4) scope, $(5) more settings
define power_run
@mkdir -p $(POWER_DIR)
@POWER_LEVEL=$(1) POWER_ODB=$(2) POWER_SPEF=$(3) POWER_ACTIVITY=$(POWER_SAIF) POWER_SCOPE=$(4) \
  POWER_REPORT=$(POWER_DIR)/$(1).rpt POWER_MIN_COVER=$(POWER_MIN_COVER) POWER_SRAM_COUNTS=$(POWER_SRAM_LOG) $(5) \
  $(PNR_RUN) scripts/power_groups.tcl > $(POWER_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
  grep -E '^(MISS|PASS|FAIL|power groups)' $(POWER_DIR)/$(1).log || true; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(POWER_DIR)/$(1).log; then echo "FAIL $@: the script stopped, see $(POWER_DIR)/$(1).log"; fi; \
  exit $$status
endef

.PHONY: power-analysis power-analysis-1.2 power-partition power-top
power-partition: $(POWER_SRAM_LOG) build/longlife/longlife.sdc
	$(call power_run,sector_engine,$(POWER_PARTITION_ODB),$(POWER_PARTITION_SPEF),$(POWER_PARTITION_SCOPE))

power-top: power-partition
	$(call power_run,roif,$(POWER_TOP_ODB),$(POWER_TOP_SPEF),$(POWER_TOP_SCOPE),POWER_BLOCK_LIBS="$(POWER_PARTITION_VIEWS)" \
	  POWER_PARTITION_REPORT=$(POWER_DIR)/sector_engine.rpt)

power-analysis: power-top

power-analysis-1.2: power-analysis
