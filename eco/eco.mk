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
$(eval $(call content_stamp,eco-synth,tools/synth.tcl $(ECO_PATCHES) $(ECO_FROZEN) $(LONGLIFE)))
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
eco: $(ECO)/8_final.odb
report-eco: $(ECO)/8_final.odb
	for corner in slow typ fast; do \
	  $(eco_env) FLOW_CORNER=$$corner FLOW_STEP=report $(PNR_RUN) flow/finish.tcl > $(ECO)/report_$$corner.log 2>&1 \
	    || { tail -30 $(ECO)/report_$$corner.log; exit 1; }; \
	done
	cat $(ECO)/reports/8_final.*.summary.rpt
