# tool commands
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TCLSH ?= tclsh
PNR_RUN = $(PNR) -exit
PNR_HOOKS = tools/layout_hooks.tcl
PNR_REPORT_HOOKS = tools/report_hooks.tcl
# three workers and the main thread keep a simulation within four cores
SIM_RUN = $(SIM) sim --threads 3 --build-threads 3

RTL_SOURCES := $(wildcard rtl/*.sv)

# the bench's clk_core period; a tree of a speed grade holds its own in a file bench.period
BENCH_PERIOD ?= $(if $(wildcard bench.period),$(shell cat bench.period),6.666)

# long-life set-up
LONGLIFE := build/longlife/longlife.sdc build/longlife/trunk_rule.tcl

$(eval $(call content_stamp,longlife,flow/longlife.tcl))
$(LONGLIFE) &: build/stamp/longlife.sha
	mkdir -p build/longlife
	$(TCLSH) flow/longlife.tcl build/longlife > build/longlife/longlife.log 2>&1 || { cat build/longlife/longlife.log; exit 1; }

.PHONY: longlife
longlife: $(LONGLIFE)

# synthesis, one run a level; SYNTH_OPTIONS are the synthesis command's own options, kept in
# a file so that a change of them redoes synthesis
# a tree may hold its own in a file synth.options
SYNTH_OPTIONS ?= $(if $(wildcard synth.options),$(shell cat synth.options))
build/stamp/synth-options.txt: FORCE
	@mkdir -p build/stamp
	@echo '$(SYNTH_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(foreach level,roif sector_engine,$(eval $(call content_stamp,synth-$(level),tools/synth.tcl build/stamp/synth-options.txt $(RTL_SOURCES) constraints/common.sdc constraints/$(level)_func.sdc $(LONGLIFE))))
build/%/synth/synth.v: build/stamp/synth-%.sha $(LONGLIFE)
	rm -rf build/$*/synth
	mkdir -p build/$*/synth
	TMPDIR=/tmp SYNTH_OPTIONS='$(SYNTH_OPTIONS)' $(SYNTH) tools/synth.tcl $* build/$*/synth > build/$*/synth/synth.log 2>&1 || { tail -20 build/$*/synth/synth.log; exit 1; }
	grep -h 'FLOW-040' build/$*/synth/synth.log
	cat build/$*/synth/cells.txt

.PHONY: synth synth-roif synth-sector_engine
synth-roif: build/roif/synth/synth.v
synth-sector_engine: build/sector_engine/synth/synth.v
synth: synth-sector_engine synth-roif

# equivalence of the synthesized netlist with the rtl; the checker wants the real
# folder above its inputs
.PHONY: equiv-roif equiv-sector_engine
equiv-roif equiv-sector_engine: equiv-%: build/%/synth/synth.v
	cd "$$(realpath build/$*)" && $(EQUIV) --config synth/eqcheck.yaml

# equivalence of a level's last layout netlist with its synthesized netlist, scan held
# off; with equiv-LEVEL above it carries the proof on to the rtl
.PHONY: equiv-final-roif equiv-final-sector_engine equiv-final
equiv-final-roif equiv-final-sector_engine: equiv-final-%: build/%/8_final.odb
	$(TCLSH) tools/equiv_final.tcl $* synth 1800 > build/$*/equiv_final.log 2>&1 || { tail -20 build/$*/equiv_final.log; exit 1; }
	grep -h 'Verdict' build/$*/equiv_final.log
equiv-final: equiv-final-sector_engine equiv-final-roif

# activity of the bench's workload run on the final netlists of both levels, for the drop
# check; the cells run without their timing, so glitches are not counted
WORKLOAD_ACTIVITY := build/activity/workload.saif
WORKLOAD_SOURCES = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  build/sector_engine/8_final.v build/roif/8_final.v \
  rtl/roif_pkg.sv model/roif_model_pkg.sv tb/roif_bench_pkg.sv tb/roif_tb.sv

$(WORKLOAD_ACTIVITY): build/sector_engine/8_final.odb build/roif/8_final.odb model/roif_model_pkg.sv tb/roif_bench_pkg.sv tb/roif_tb.sv
	mkdir -p build/activity
	{ echo +define+FUNCTIONAL; for file in $(WORKLOAD_SOURCES); do echo $$file; done; echo --top-module roif_tb; } > build/activity/files.f
	$(SIM_RUN) -nospecify -f build/activity/files.f +test=workload +period_ns=$(BENCH_PERIOD) \
	  --activity $@.new --activity-scope roif_tb.dut > build/activity/workload.log 2>&1 || { tail -20 build/activity/workload.log; exit 1; }
	grep -q '^BENCH PASS' build/activity/workload.log || { tail -20 build/activity/workload.log; exit 1; }
	grep '^FIGURE' build/activity/workload.log
	mv $@.new $@

.PHONY: workload-activity
workload-activity: $(WORKLOAD_ACTIVITY)
