# the project's own checks of the final layout, run after the sign-off command

CHECK_DIR ?= build/checks
# parasitics may come from another check folder, so that a second run needs no extraction
CHECK_SPEF_DIR ?= $(CHECK_DIR)
PYTHON_EXE ?= python3
CHECK_LEVELS := sector_engine roif

# parasitics of a level, one file a corner, and as "corner file ..." for the scripts
CHECK_CORNERS := slow typ fast
check_spef = $(foreach corner,$(CHECK_CORNERS),$(CHECK_SPEF_DIR)/$(1)/$(1).$(corner).spef)
check_spef_pairs = $(foreach corner,$(2),$(corner) $(CHECK_SPEF_DIR)/$(1)/$(1).$(corner).spef)

# final views of each level
$(foreach level,$(CHECK_LEVELS),$(eval FINAL_ODB_$(level) ?= build/$(level)/8_final.odb))
$(foreach level,$(CHECK_LEVELS),$(eval FINAL_DEF_$(level) ?= build/$(level)/8_final.def))
$(foreach level,$(CHECK_LEVELS),$(eval FINAL_NETLIST_$(level) ?= build/$(level)/8_final.v))
$(foreach level,$(CHECK_LEVELS),$(eval FINAL_GDS_$(level) ?= build/$(level)/$(level).gds))

# the top reads the partition through its timing views
PARTITION_VIEWS_BY_CORNER ?= slow build/sector_engine/views/sector_engine_slow_1p08V_125C.lib \
  typ build/sector_engine/views/sector_engine_typ_1p20V_25C.lib \
  fast build/sector_engine/views/sector_engine_fast_1p32V_m40C.lib
sector_engine_CHECK_ENV :=
roif_CHECK_ENV = CHECK_BLOCK_LIBS="$(PARTITION_VIEWS_BY_CORNER)"

# TopMetal2 spacing reads the GDS, or the DEF with these LEF files when TM2_FROM_DEF=1
TM2_FROM_DEF ?= 0
sector_engine_TM2_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
roif_TM2_LEFS ?= $(sector_engine_TM2_LEFS) build/sector_engine/sector_engine.lef

# skew and flat timing: hierarchy (top and partition copies), partition (alone), or auto,
# which takes the partition alone while the top has no final database
FLAT_SCOPE ?= auto

# workload activity for the drop, a VCD or SAIF, with the scope of each level in it
CHECK_ACTIVITY ?=
sector_engine_ACTIVITY_SCOPE ?=
roif_ACTIVITY_SCOPE ?=

CHECK_SUMMARY := ^(PASS|FAIL|trunk |clock slew |clock skew|flat timing|ir share|tm2 spacing|clock insertion|power units)

# $(1) command, $(2) log; prints the findings and the verdict, and keeps the script's status
define check_run
@mkdir -p $(dir $(2))
@$(1) > $(2) 2>&1 && status=0 || status=$$?; \
  grep '^MISS' $(2) | head -40 || true; grep -E '$(CHECK_SUMMARY)' $(2) || true; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then echo "FAIL $@: the script stopped, see $(2)"; fi; \
  exit $$status
endef

define layout_check_rules
# parasitics of the final database at each corner, for the timing checks
$(call check_spef,$(1)) &: $(FINAL_ODB_$(1)) scripts/flat_timing.tcl flow/extraction.tcl
	@mkdir -p $(CHECK_SPEF_DIR)/$(1)
	CHECK_STEP=extract CHECK_ODB=$(FINAL_ODB_$(1)) CHECK_SPEF_PREFIX=$(CHECK_SPEF_DIR)/$(1)/$(1) $$(PNR_RUN) scripts/flat_timing.tcl \
	  > $(CHECK_SPEF_DIR)/$(1)/extract.log 2>&1 || { tail -20 $(CHECK_SPEF_DIR)/$(1)/extract.log; exit 1; }

.PHONY: check-trunk-$(1) check-clock-slew-$(1) check-ir-$(1) check-tm2-$(1)
check-trunk-$(1): build/longlife/trunk_rule.tcl
	$$(call check_run,CHECK_LEVEL=$(1) CHECK_ODB=$(FINAL_ODB_$(1)) CHECK_REPORT=$(CHECK_DIR)/$(1)/trunk.rpt \
	  $$(PNR_RUN) scripts/trunk_report.tcl,$(CHECK_DIR)/$(1)/trunk.log)

check-clock-slew-$(1): $(call check_spef,$(1)) build/longlife/longlife.sdc
	$$(call check_run,CHECK_LEVEL=$(1) CHECK_ODB=$(FINAL_ODB_$(1)) CHECK_SPEF="$(call check_spef_pairs,$(1),slow typ fast)" \
	  CHECK_REPORT=$(CHECK_DIR)/$(1)/clock_slew.rpt $$($(1)_CHECK_ENV) $$(PNR_RUN) scripts/clock_slew.tcl,$(CHECK_DIR)/$(1)/clock_slew.log)

check-ir-$(1): $(CHECK_SPEF_DIR)/$(1)/$(1).typ.spef build/longlife/longlife.sdc
	$$(call check_run,CHECK_LEVEL=$(1) CHECK_ODB=$(FINAL_ODB_$(1)) CHECK_SPEF="$(call check_spef_pairs,$(1),typ)" \
	  CHECK_REPORT=$(CHECK_DIR)/$(1)/ir.rpt CHECK_PARTITION_REPORT=$(CHECK_DIR)/sector_engine/ir.rpt \
	  CHECK_ACTIVITY="$$(CHECK_ACTIVITY)" CHECK_ACTIVITY_SCOPE="$$($(1)_ACTIVITY_SCOPE)" \
	  $$(PNR_RUN) scripts/ir_share.tcl,$(CHECK_DIR)/$(1)/ir.log)

# the level's own power at the default activity by unit, kind and cell, and each cell's power
# and place; an analysis of the drop (record D2), not a check
.PHONY: power-units-$(1)
power-units-$(1): $(CHECK_SPEF_DIR)/$(1)/$(1).typ.spef
	$$(call check_run,CHECK_LEVEL=$(1) CHECK_ODB=$(FINAL_ODB_$(1)) CHECK_SPEF=$(CHECK_SPEF_DIR)/$(1)/$(1).typ.spef \
	  CHECK_REPORT=$(CHECK_DIR)/$(1)/power_units.rpt CHECK_POWER_CSV=$(CHECK_DIR)/$(1)/power_cells.csv \
	  $$(PNR_RUN) scripts/power_units.tcl,$(CHECK_DIR)/$(1)/power_units.log)

check-tm2-$(1):
	$$(call check_run,$$(PYTHON_EXE) scripts/tm2_spacing.py $(1) \
	  $$(if $$(filter 1,$$(TM2_FROM_DEF)),$(FINAL_DEF_$(1)) $(CHECK_DIR)/$(1)/tm2.rpt $$($(1)_TM2_LEFS),$(FINAL_GDS_$(1)) $(CHECK_DIR)/$(1)/tm2.rpt),$(CHECK_DIR)/$(1)/tm2.log)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_check_rules,$(level))))

# the top's drop adds to the partition's, which its run reads
check-ir-roif: check-ir-sector_engine

# flat runs: the partition's netlist and parasitics for each copy, with the top's once it is
# routed; each script reads the corners it times
flat_env = CHECK_PARTITION_NETLIST=$(FINAL_NETLIST_sector_engine) \
  CHECK_PARTITION_SPEF="$(call check_spef_pairs,sector_engine,$(CHECK_CORNERS))"
flat_top_env = CHECK_TOP_NETLIST=$(FINAL_NETLIST_roif) CHECK_TOP_SPEF="$(call check_spef_pairs,roif,$(CHECK_CORNERS))"

# $(1) script, $(2) report name
define flat_check
@scope=$(FLAT_SCOPE); \
  if [ $$scope = auto ]; then if [ -e $(FINAL_ODB_roif) ]; then scope=hierarchy; else scope=partition; fi; fi; \
  echo "$@: scope $$scope"; \
  if [ $$scope = hierarchy ]; then \
    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call check_spef,roif) || exit 1; \
    export $(flat_top_env); \
  fi; \
  mkdir -p $(CHECK_DIR)/flat; \
  env $(flat_env) CHECK_REPORT=$(CHECK_DIR)/flat/$(2).rpt $(PNR_RUN) $(1) > $(CHECK_DIR)/flat/$(2).log 2>&1 \
    && status=0 || status=$$?; \
  grep '^MISS' $(CHECK_DIR)/flat/$(2).log | head -40 || true; \
  grep -E '$(CHECK_SUMMARY)' $(CHECK_DIR)/flat/$(2).log || true; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECK_DIR)/flat/$(2).log; then \
    echo "FAIL $@: the script stopped, see $(CHECK_DIR)/flat/$(2).log"; fi; \
  exit $$status
endef

.PHONY: check-skew check-flat-timing
check-skew: $(call check_spef,sector_engine) build/longlife/longlife.sdc
	$(call flat_check,scripts/clock_skew.tcl,clock_skew)

check-flat-timing: $(call check_spef,sector_engine) build/longlife/longlife.sdc
	$(call flat_check,scripts/flat_timing.tcl,flat_timing)

# static drop at the activity of the testbench's workload run on the final netlists, engine 0
# standing for the partition, beside the default-activity run of layout-checks
.PHONY: check-ir-workload
check-ir-workload: $(WORKLOAD_ACTIVITY)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ir-roif CHECK_DIR=$(CHECK_DIR)/workload \
	  CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_ACTIVITY=$(WORKLOAD_ACTIVITY) \
	  sector_engine_ACTIVITY_SCOPE=roif_tb/dut/u_engine0 roif_ACTIVITY_SCOPE=roif_tb/dut

# clock insertion delay from the clock pins, flat at the slow and fast corners, one corner a
# session, and the phase window that the crossings leave cfg_clk
.PHONY: clock-insertion clock-insertion-slow clock-insertion-fast
clock-insertion: clock-insertion-slow clock-insertion-fast
clock-insertion-slow clock-insertion-fast: clock-insertion-%: $(call check_spef,sector_engine) $(call check_spef,roif) \
  build/longlife/longlife.sdc
	$(call check_run,CHECK_CORNER=$* CHECK_REPORT=$(CHECK_DIR)/insertion/clock_insertion_$*.rpt $(flat_env) $(flat_top_env) \
	  $(PNR_RUN) scripts/clock_insertion.tcl,$(CHECK_DIR)/insertion/clock_insertion_$*.log)

# every check, each run to its end so that all misses show
LAYOUT_CHECKS := $(foreach level,$(CHECK_LEVELS),check-trunk-$(level) check-clock-slew-$(level) check-ir-$(level) \
  check-tm2-$(level)) check-skew check-flat-timing
.PHONY: layout-checks
layout-checks:
	@failed=""; \
	  for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "layout checks FAIL:$$failed"; exit 1; fi; \
	  echo "layout checks PASS"
