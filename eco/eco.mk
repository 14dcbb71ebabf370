# release 1.2: the ROI limit as a functional ECO on release 1.1's routed top. the frozen
# sources stay as they are; the patches go onto a copy under build/eco/src, which is
# synthesized as the equivalence reference and simulated by the patched bench
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_FROZEN := $(RTL_SOURCES) $(wildcard tb/*.sv) $(wildcard model/*.sv) $(wildcard constraints/*.sdc)

$(eval $(call content_stamp,eco-src,$(ECO_PATCHES) $(ECO_FROZEN)))
$(ECO_SRC)/stamp: build/stamp/eco-src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/stamp

# the patched rtl, synthesized with the frozen level's own script and constraints
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
$(eval $(call content_stamp,eco-synth,tools/synth.tcl eco/rtl.patch $(RTL_SOURCES) $(wildcard constraints/*.sdc) $(LONGLIFE)))
$(ECO)/synth/synth.v: build/stamp/eco-synth.sha $(ECO_SRC)/stamp $(LONGLIFE)
	rm -rf $(ECO)/synth $(ECO_SRC)/build
	mkdir -p $(ECO)/synth $(ECO_SRC)/build
	ln -s $(CURDIR)/build/longlife $(ECO_SRC)/build/longlife
	cd $(ECO_SRC) && TMPDIR=/tmp $(SYNTH) $(CURDIR)/tools/synth.tcl roif ../synth > ../synth/synth.log 2>&1 \
	  || { tail -20 ../synth/synth.log; exit 1; }
	grep -h 'FLOW-040' $(ECO)/synth/synth.log
	cat $(ECO)/synth/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v

# the patch: both netlists as text, then the cones that the change needs, proved cell by
# cell against the database where they reuse its nets
ECO_START := build/roif/8_final.odb
ECO_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) build/sector_engine/views/sector_engine.lef
# units whose rtl the change touches, where every unchanged pin is proved unchanged
ECO_UNITS := u_regs. u_sync. u_collector. strip_ west_

$(ECO)/patch.tcl: eco/patch_netlist.py eco/dump_netlist.tcl $(ECO)/synth/synth.v $(ECO_START)
	ECO_DUMP_SOURCE=$(ECO_START) ECO_DUMP_OUT=$(ECO)/start.dump $(PNR_RUN) eco/dump_netlist.tcl > $(ECO)/dump_start.log 2>&1 \
	  || { tail -20 $(ECO)/dump_start.log; exit 1; }
	ECO_DUMP_SOURCE=$(ECO)/synth/synth.v ECO_DUMP_OUT=$(ECO)/synth.dump ECO_DUMP_LEFS="$(ECO_LEFS)" \
	  $(PNR_RUN) eco/dump_netlist.tcl > $(ECO)/dump_synth.log 2>&1 || { tail -20 $(ECO)/dump_synth.log; exit 1; }
	$(PYTHON_EXE) eco/patch_netlist.py $(ECO_LIBERTY) $(ECO)/start.dump $(ECO)/synth.dump $@.new $(ECO)/patch.rpt $(ECO_UNITS)
	mv $@.new $@

# the ECO stage on the routed top, then the main flow's trunk and final stages on its result
eco_env = $(call flow_env,roif) FLOW_DIR=$(ECO)
$(eval $(call content_stamp,eco-patch,eco/eco.tcl eco/settings.tcl $(ECO)/patch.tcl $(ECO_START) $(call LEVEL_INPUTS,roif)))
$(ECO)/9_1_patch.odb: build/stamp/eco-patch.sha | $(ECO)/patch.tcl
	mkdir -p $(ECO)/reports
	$(eco_env) FLOW_STEP=patch ECO_START=$(ECO_START) ECO_PATCH=$(ECO)/patch.tcl ECO_CHAINS=build/roif/reports/scan_chains.txt \
	  $(PNR_RUN) eco/eco.tcl > $(ECO)/9_1_patch.log 2>&1 || { tail -30 $(ECO)/9_1_patch.log; exit 1; }
	cat $(ECO)/reports/eco.summary.rpt

.PHONY: eco-patch
eco-patch: $(ECO)/9_1_patch.odb

$(ECO)/7_3_eco.odb: $(ECO)/9_1_patch.odb
	$(eco_env) FLOW_STEP=repair ECO_START_CELLS=$(ECO)/reports/eco.start_cells.rpt \
	  $(PNR_RUN) eco/eco.tcl > $(ECO)/7_3_eco.log 2>&1 || { tail -30 $(ECO)/7_3_eco.log; exit 1; }
	cat $(ECO)/reports/eco.repair.rpt

$(ECO)/7_4_trunk.odb: $(ECO)/7_3_eco.odb
	$(eco_env) FLOW_STEP=none $(PNR_RUN) flow/trunk.tcl > $(ECO)/7_4_trunk.log 2>&1 || { tail -30 $(ECO)/7_4_trunk.log; exit 1; }

$(ECO)/8_final.odb: $(ECO)/7_4_trunk.odb
	$(eco_env) FLOW_STEP=final $(PNR_RUN) flow/finish.tcl > $(ECO)/8_final.log 2>&1 || { tail -30 $(ECO)/8_final.log; exit 1; }

.PHONY: eco report-eco
eco: $(ECO)/8_final.odb $(ECO)/frozen.toml
report-eco: $(ECO)/8_final.odb
	for corner in slow typ fast; do \
	  $(eco_env) FLOW_CORNER=$$corner FLOW_STEP=report $(PNR_RUN) flow/finish.tcl > $(ECO)/report_$$corner.log 2>&1 \
	    || { tail -30 $(ECO)/report_$$corner.log; exit 1; }; \
	done
	cat $(ECO)/reports/8_final.*.summary.rpt

# the frozen table's list of removed cells, from the stage's report; eco-frozen renews the
# committed copy, which the ECO configuration holds to this one
$(ECO)/frozen.toml: $(ECO)/9_1_patch.odb eco/frozen_table.py
	$(PYTHON_EXE) eco/frozen_table.py $(ECO)/reports/eco.removed.rpt $@

.PHONY: eco-frozen
eco-frozen: $(ECO)/frozen.toml
	cp $< signoff/roif_eco.frozen.toml

# equivalence of the ECO's final netlist with the synthesized patched rtl, scan held off
.PHONY: equiv-eco
equiv-eco: $(ECO)/8_final.odb $(ECO)/synth/synth.v
	$(TCLSH) tools/equiv_eco.tcl $(ECO) 1800 > $(ECO)/equiv_final.log 2>&1 || { tail -20 $(ECO)/equiv_final.log; exit 1; }
	grep -h 'Verdict' $(ECO)/equiv_final.log

# timing and router gate of the ECO's top, as for the released levels
.PHONY: gate-eco
gate-eco: report-eco
	$(TCLSH) scripts/flow_gate.tcl roif $(ECO)/reports signoff/pending

# hand-off views of release 1.2: the top's from the ECO's database, the partition's those of
# release 1.1, which the ECO does not change
HANDOFF_ECO := build/handoff_eco
eco_handoff_env = $(eco_env) FLOW_HANDOFF_DIR=$(HANDOFF_ECO)/roif \
  FLOW_BLOCK_LEFS=$(HANDOFF_ECO)/sector_engine/sector_engine.lef \
  FLOW_BLOCK_LIBS=$(HANDOFF_ECO)/sector_engine/sector_engine_slow_1p08V_125C.lib
eco_handoff_run = $(eco_handoff_env) $(3) FLOW_STEP=$(1) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_ECO)/roif/logs/$(2).log 2>&1 \
  || { tail -30 $(HANDOFF_ECO)/roif/logs/$(2).log; exit 1; }
ECO_PARTITION_HANDOFF := $(addprefix $(HANDOFF_ECO)/sector_engine/,$(notdir $(call handoff_views,sector_engine)))

$(HANDOFF_ECO)/sector_engine/%: $(HANDOFF)/sector_engine/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO)/roif/roif.gds: $(ECO)/8_final.odb
	@mkdir -p $(@D)
	cp $(ECO)/roif.gds $@

$(HANDOFF_ECO)/roif/roif.v $(HANDOFF_ECO)/roif/roif_pg.v &: $(ECO)/8_final.odb flow/handoff.tcl $(HANDOFF_ECO)/sector_engine/sector_engine.lef
	@mkdir -p $(HANDOFF_ECO)/roif/logs
	$(call eco_handoff_run,netlist,netlist)
	$(call eco_handoff_run,netlist,netlist_check,FLOW_PG_NETLIST=$(HANDOFF_ECO)/roif/roif_pg.v)
	@grep -h 'matches' $(HANDOFF_ECO)/roif/logs/netlist_check.log

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_ECO)/roif/roif_$(corner).spef) &: $(ECO)/8_final.odb flow/handoff.tcl flow/extraction.tcl
	@mkdir -p $(HANDOFF_ECO)/roif/logs
	$(call eco_handoff_run,parasitics,parasitics)

$(HANDOFF_ECO)/roif/roif_%.sdc: $(foreach mode,$(HANDOFF_MODES),constraints/roif_$(mode).sdc) constraints/common.sdc $(LONGLIFE) \
    flow/handoff.tcl $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_ECO)/roif/roif_$(corner).spef) $(ECO_PARTITION_HANDOFF)
	$(call eco_handoff_run,constraints,constraints_$*,FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)))

$(HANDOFF_ECO)/roif/roif.lef: $(ECO)/8_final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_ECO)/roif/logs
	$(call eco_handoff_run,abstract,abstract)

$(HANDOFF_ECO)/roif/roif_%.lib: $(ECO)/8_final.odb flow/handoff.tcl constraints/roif_func.sdc constraints/common.sdc \
    $(LONGLIFE) $(HANDOFF_ECO)/roif/roif_%.spef $(ECO_PARTITION_HANDOFF)
	$(call eco_handoff_run,timing_model,timing_model_$*,FLOW_CORNER=$(firstword $(subst _, ,$*)))

$(HANDOFF_ECO)/roif/pin_order.rst: $(ECO)/8_final.odb scripts/pin_order.tcl
	@mkdir -p $(@D)/logs
	PIN_LEVEL=roif PIN_ODB=$(ECO)/8_final.odb PIN_TABLE=$@ $(PNR_RUN) scripts/pin_order.tcl > $(@D)/logs/pin_order.log 2>&1 \
	  || { tail -20 $(@D)/logs/pin_order.log; exit 1; }

ECO_HANDOFF := $(subst $(HANDOFF)/roif/,$(HANDOFF_ECO)/roif/,$(call handoff_views,roif)) $(ECO_PARTITION_HANDOFF) \
  $(HANDOFF_ECO)/roif/pin_order.rst
.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF)
	cmp doc/handoff/pin_order_roif.rst $(HANDOFF_ECO)/roif/pin_order.rst

# the project's own checks of the released top, run on the ECO's top; each runs to its end
# and the failures are listed together
ECO_CHECKS := build/checks_eco
ECO_FINAL := FINAL_ODB_roif=$(ECO)/8_final.odb FINAL_DEF_roif=$(ECO)/8_final.def \
  FINAL_NETLIST_roif=$(ECO)/8_final.v FINAL_GDS_roif=$(ECO)/roif.gds CHECK_DIR=$(ECO_CHECKS) FLAT_SCOPE=hierarchy

.PHONY: check-routed-eco layout-checks-eco clock-insertion-eco check-ir-workload-eco reset-x-eco scan-shift-eco \
  probe-eco readback-eco eco-checks
check-routed-eco: $(ECO)/8_final.odb
	CHECK_LEVEL=roif CHECK_STAGE=routed CHECK_DEF=$(ECO)/8_final.def CHECK_LEFS="$(call check_lefs,roif)" \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(ECO)/check_routed.log 2>&1 || { grep -E 'MISS|CHECK' $(ECO)/check_routed.log; exit 1; }
	grep -E 'CHECK' $(ECO)/check_routed.log

layout-checks-eco: $(ECO)/8_final.odb
	$(MAKE) --no-print-directory layout-checks $(ECO_FINAL)

clock-insertion-eco: $(ECO)/8_final.odb
	$(MAKE) --no-print-directory clock-insertion $(ECO_FINAL)

# activity of the patched bench's workload run on the ECO's netlist and the partition's
ECO_ACTIVITY := $(ECO_CHECKS)/activity/workload.saif
ECO_WORKLOAD_SOURCES = $(filter-out build/roif/8_final.v rtl/% model/% tb/%,$(WORKLOAD_SOURCES)) $(ECO)/8_final.v \
  $(ECO_SRC)/rtl/roif_pkg.sv $(ECO_SRC)/model/roif_model_pkg.sv $(ECO_SRC)/tb/roif_bench_pkg.sv $(ECO_SRC)/tb/roif_tb.sv
$(ECO_ACTIVITY): $(ECO)/8_final.odb build/sector_engine/8_final.odb $(ECO_SRC)/stamp
	mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; for file in $(ECO_WORKLOAD_SOURCES); do echo $$file; done; echo --top-module roif_tb; } > $(@D)/files.f
	$(SIM_RUN) -nospecify -f $(@D)/files.f +test=workload +period_ns=6.666 \
	  --activity $@.new --activity-scope roif_tb.dut > $(@D)/workload.log 2>&1 || { tail -20 $(@D)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/workload.log || { tail -20 $(@D)/workload.log; exit 1; }
	grep '^FIGURE' $(@D)/workload.log
	mv $@.new $@

check-ir-workload-eco: $(ECO_ACTIVITY)
	$(MAKE) --no-print-directory check-ir-roif $(ECO_FINAL) CHECK_DIR=$(ECO_CHECKS)/workload CHECK_SPEF_DIR=$(ECO_CHECKS) \
	  CHECK_ACTIVITY=$(ECO_ACTIVITY) sector_engine_ACTIVITY_SCOPE=roif_tb/dut/u_engine0 roif_ACTIVITY_SCOPE=roif_tb/dut

reset-x-eco: $(ECO_SRC)/stamp
	$(TCLSH) scripts/reset_x/run.tcl -rtl $(ECO_SRC)/rtl -kit $(KIT) -work $(ECO_CHECKS)/reset_x \
	  -simulator "$(SIM_RUN)" -timeout $(RESET_X_TIMEOUT)

scan-shift-eco: $(ECO)/8_final.odb
	$(TCLSH) scripts/scan_shift/run.tcl -level roif \
	  -netlist $(ECO)/8_final.v -chains $(ECO)/reports/scan_chains.txt \
	  -partition-netlist build/sector_engine/8_final.v -partition-chains build/sector_engine/reports/scan_chains.txt \
	  -liberty $(CELL_LIBERTY) -work $(ECO_CHECKS)/scan_shift/roif \
	  -simulator "$(SIM_RUN)" -timeout $(SCAN_TIMEOUT)

probe-eco: $(ECO_SRC)/stamp
	mkdir -p $(ECO_CHECKS)/probe
	printf '%s\n' +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(ECO_SRC)/rtl/roif_pkg.sv $(filter-out $(ECO_SRC)/rtl/roif_pkg.sv,$(ECO_RTL)) $(ECO_SRC)/model/roif_model_pkg.sv \
	  $(ECO_SRC)/tb/roif_bench_pkg.sv $(ECO_SRC)/tb/roif_tb.sv tests/run_state_probe.sv '--top-module run_state_probe' > $(ECO_CHECKS)/probe/files.f
	$(SIM_RUN) -f $(ECO_CHECKS)/probe/files.f $(PROBE_ARGS) +period_ns=6.666 > $(ECO_CHECKS)/probe/probe.log 2>&1 \
	  || { grep -E 'probe|BENCH' $(ECO_CHECKS)/probe/probe.log; exit 1; }
	grep -E 'probe|BENCH' $(ECO_CHECKS)/probe/probe.log
	grep -q 'PROBE PASS' $(ECO_CHECKS)/probe/probe.log

readback-eco: handoff-eco
	$(TCLSH) scripts/readback/run.tcl -level roif -views $(HANDOFF_ECO)/roif -reference $(ECO)/reports \
	  -odb $(ECO)/8_final.odb -supply-layer TopMetal2 -blocks $(HANDOFF_ECO)/sector_engine \
	  -partition-gds $(HANDOFF_ECO)/sector_engine/sector_engine.gds -map $(LAYER_MAP) -sta "$(STA_RUN)" -pnr "$(PNR_RUN)" \
	  -python $(PYTHON_EXE) -work $(ECO_CHECKS)/readback/roif

eco-checks:
	@failed=""; \
	  for target in gate-eco check-routed-eco layout-checks-eco check-ir-workload-eco clock-insertion-eco equiv-eco \
	      reset-x-eco scan-shift-eco probe-eco readback-eco; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "eco checks FAIL:$$failed"; exit 1; fi; \
	  echo "eco checks PASS"

# the ECO configuration's own bench run on the patched sources, for CI
.PHONY: bench-eco
bench-eco: $(ECO_SRC)/stamp
	$(SIGNOFF) run signoff/roif_eco.toml --only lock,design,bench --out build/signoff/eco_bench

# the ECO's top from its stream, for the documents
doc/images/roif_eco_layout.png: $(ECO)/8_final.odb flow/gds_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/gds_picture.py $(ECO)/roif.gds $@ 1000 sector_engine RM_IHPSG13_1P_256x32_c2_bm_bist

doc/images/roif_eco_routed.png: $(ECO)/8_final.odb flow/picture.tcl
	mkdir -p doc/images
	$(eco_env) FLOW_PICTURE=8_final QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(ECO)/picture.log 2>&1 < /dev/null
	cp $(ECO)/reports/8_final.png $@

.PHONY: eco-pictures
eco-pictures: doc/images/roif_eco_layout.png doc/images/roif_eco_routed.png
