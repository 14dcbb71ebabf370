SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

export TMPDIR ?= /tmp
THREADS ?= 8
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# content stamps: a stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a changed input and never for a new date alone
FORCE:
define content_stamp
build/stamp/$(1).sha: FORCE | $(2)
	@mkdir -p build/stamp
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
include scripts/layout_checks.mk
include scripts/checks.mk
include tests/run_control.mk

# layout stages
LEVELS := sector_engine roif
LEVEL_INPUTS = $(PNR_HOOKS) flow/common.tcl flow/clock_nets.tcl flow/rc.tcl flow/extraction.tcl flow/settings/$(1).tcl constraints/common.sdc constraints/$(1)_func.sdc $(LONGLIFE)
PLACED_VIEWS := build/sector_engine/sector_engine.lef build/sector_engine/sector_engine_slow.lib
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PARTITION_VIEWS := build/sector_engine/views/sector_engine.lef build/sector_engine/views/sector_engine_clock.txt \
  $(foreach corner,$(VIEW_CORNERS),build/sector_engine/views/sector_engine_$(corner).lib)

sector_engine_ENV :=
roif_ENV := FLOW_BLOCK_LEFS=build/sector_engine/views/sector_engine.lef \
  FLOW_BLOCK_LIBS=build/sector_engine/views/sector_engine_slow_1p08V_125C.lib \
  FLOW_BLOCK_CLOCKS=build/sector_engine/views/sector_engine_clock.txt
sector_engine_FLOORPLAN := flow/floorplan_partition.tcl flow/pins_partition.tcl flow/pdn_partition.tcl
roif_FLOORPLAN := flow/floorplan_top.tcl flow/pins_top.tcl flow/pdn_top.tcl $(PARTITION_VIEWS)

flow_env = FLOW_LEVEL=$(1) FLOW_DIR=build/$(1) FLOW_NETLIST=build/$(1)/synth/synth.v \
  FLOW_SDC=constraints/$(1)_func.sdc FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS) $($(1)_ENV)

# $(1) level, $(2) stage, $(3) script, $(4) step, $(5) input database or netlist, $(6) more inputs
define stage
$$(eval $$(call content_stamp,$(1)-$(2),$(3) $(5) $(6) $$(call LEVEL_INPUTS,$(1))))
build/$(1)/$(2).odb: build/stamp/$(1)-$(2).sha | $(5) $(6)
	@mkdir -p build/$(1)
	$(call flow_env,$(1)) FLOW_STEP=$(4) $$(PNR_RUN) $(3) > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
endef

define level_flow
$(call stage,$(1),1_floorplan,flow/floorplan.tcl,none,build/$(1)/synth/synth.v,$($(1)_FLOORPLAN))
$(call stage,$(1),2_scan,flow/scan.tcl,replace,build/$(1)/1_floorplan.odb,)
$(call stage,$(1),3_pins,flow/pins.tcl,none,build/$(1)/2_scan.odb,$($(1)_FLOORPLAN))
$(call stage,$(1),4_pdn,flow/pdn.tcl,none,build/$(1)/3_pins.odb,$($(1)_FLOORPLAN))
$(call stage,$(1),5_1_place_initial,flow/place.tcl,initial,build/$(1)/4_pdn.odb,)
$(call stage,$(1),5_2_scan_stitch,flow/scan.tcl,stitch,build/$(1)/5_1_place_initial.odb,)
$(call stage,$(1),5_3_place,flow/place.tcl,final,build/$(1)/5_2_scan_stitch.odb,)
$(call stage,$(1),6_cts,flow/cts.tcl,none,build/$(1)/5_3_place.odb,)
$(call stage,$(1),7_1_groute,flow/route.tcl,global,build/$(1)/6_cts.odb,)
$(call stage,$(1),7_2_route,flow/route.tcl,detailed,build/$(1)/7_1_groute.odb,)
$(call stage,$(1),7_3_eco,flow/eco.tcl,none,build/$(1)/7_2_route.odb,)
$(call stage,$(1),7_4_trunk,flow/trunk.tcl,none,build/$(1)/7_3_eco.odb,)
$(call stage,$(1),8_final,flow/finish.tcl,final,build/$(1)/7_4_trunk.odb,)
.PHONY: place-$(1) route-$(1)
place-$(1): build/$(1)/5_3_place.odb
route-$(1): build/$(1)/8_final.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# views of the placed partition, for an early look at the top
$(eval $(call content_stamp,sector_engine-abstract,flow/abstract.tcl build/sector_engine/5_3_place.odb $(call LEVEL_INPUTS,sector_engine)))
$(PLACED_VIEWS) &: build/stamp/sector_engine-abstract.sha | build/sector_engine/5_3_place.odb
	$(call flow_env,sector_engine) FLOW_ABSTRACT_FROM=5_3_place $(PNR_RUN) flow/abstract.tcl > build/sector_engine/abstract.log 2>&1 || { tail -30 build/sector_engine/abstract.log; exit 1; }

# views of the routed partition for the top, one session a corner
$(eval $(call content_stamp,sector_engine-views,flow/views.tcl build/sector_engine/8_final.odb $(call LEVEL_INPUTS,sector_engine)))
$(PARTITION_VIEWS) &: build/stamp/sector_engine-views.sha | build/sector_engine/8_final.odb
	@mkdir -p build/sector_engine/views
	for corner in slow typ fast; do \
	  $(call flow_env,sector_engine) FLOW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > build/sector_engine/views/$$corner.log 2>&1 \
	    || { tail -30 build/sector_engine/views/$$corner.log; exit 1; }; \
	done

.PHONY: place route views
place: place-sector_engine place-roif
route: route-sector_engine route-roif
views: $(PARTITION_VIEWS)

# hand-off views of both levels for chip integration, from the final databases
HANDOFF := build/handoff
HANDOFF_MODES := func shift
handoff_views = $(foreach suffix,.gds .lef .v _pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)),$(HANDOFF)/$(1)/$(1)$(suffix))
handoff_env = $(call flow_env,$(1)) FLOW_HANDOFF_DIR=$(HANDOFF)/$(1) $($(1)_HANDOFF_ENV)
# $(1) level, $(2) step, $(3) log name, $(4) more settings
handoff_run = $(call handoff_env,$(1)) $(4) FLOW_STEP=$(2) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(HANDOFF)/$(1)/logs/$(3).log; exit 1; }
PARTITION_HANDOFF := $(filter %.lef %.lib,$(call handoff_views,sector_engine))
roif_HANDOFF_ENV := FLOW_BLOCK_LEFS=$(HANDOFF)/sector_engine/sector_engine.lef \
  FLOW_BLOCK_LIBS=$(HANDOFF)/sector_engine/sector_engine_slow_1p08V_125C.lib

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/8_final.odb build/$(1)/$(1).gds
	@mkdir -p $$(@D)
	cp build/$(1)/$(1).gds $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: build/$(1)/8_final.odb build/$(1)/8_final.def flow/handoff.tcl \
    $(if $(filter roif,$(1)),$(HANDOFF)/sector_engine/sector_engine.lef)
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call handoff_run,$(1),netlist,netlist)
	$$(call handoff_run,$(1),netlist,netlist_check,FLOW_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v)
	@grep -h 'matches' $(HANDOFF)/$(1)/logs/netlist_check.log

# the final stage writes each corner's parasitics beside its database
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: build/$(1)/8_final.odb flow/handoff.tcl flow/extraction.tcl
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call handoff_run,$(1),parasitics,parasitics)

# constraints of one mode at one corner, named LEVEL_MODE_CORNER.sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) constraints/common.sdc $(LONGLIFE) \
    flow/handoff.tcl $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(if $(filter roif,$(1)),$(PARTITION_HANDOFF))
	$$(call handoff_run,$(1),constraints,constraints_$$*,FLOW_MODE=$$(word 1,$$(subst _, ,$$*)) FLOW_CORNER=$$(word 2,$$(subst _, ,$$*)))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# the partition's abstract and timing models are the views that the top was built with
$(HANDOFF)/sector_engine/sector_engine.lef: build/sector_engine/views/sector_engine.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/sector_engine/sector_engine_%.lib: build/sector_engine/views/sector_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's, written the same way
$(HANDOFF)/roif/roif.lef: build/roif/8_final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)/roif/logs
	$(call handoff_run,roif,abstract,abstract)
$(HANDOFF)/roif/roif_%.lib: build/roif/8_final.odb flow/handoff.tcl constraints/roif_func.sdc constraints/common.sdc \
    $(LONGLIFE) $(HANDOFF)/roif/roif_%.spef $(PARTITION_HANDOFF)
	$(call handoff_run,roif,timing_model,timing_model_$*,FLOW_CORNER=$(firstword $(subst _, ,$*)))

# pin order, trunk report and long-life set-up as document pages, built here and copied
# into doc/handoff by handoff-docs
HANDOFF_DOCS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/pin_order.rst $(HANDOFF)/$(level)/trunk.rst) \
  $(HANDOFF)/longlife.rst
$(HANDOFF)/%/pin_order.rst: build/%/8_final.odb scripts/pin_order.tcl
	@mkdir -p $(@D)/logs
	PIN_LEVEL=$* PIN_ODB=build/$*/8_final.odb PIN_TABLE=$@ $(PNR_RUN) scripts/pin_order.tcl > $(@D)/logs/pin_order.log 2>&1 \
	  || { tail -20 $(@D)/logs/pin_order.log; exit 1; }
# the trunk check's verdict stands in make layout-checks; the excerpt takes its report,
# made afresh, and fails where that report did not run to its end
$(HANDOFF)/%/trunk.rst: build/%/8_final.odb build/longlife/trunk_rule.tcl scripts/trunk_report.tcl scripts/trunk_excerpt.tcl
	@mkdir -p $(@D)
	rm -f $(CHECK_DIR)/$*/trunk.rpt
	-$(MAKE) --no-print-directory check-trunk-$*
	$(TCLSH) scripts/trunk_excerpt.tcl $* $(CHECK_DIR)/$*/trunk.rpt $@
$(HANDOFF)/longlife.rst: $(LONGLIFE) scripts/longlife_table.tcl
	@mkdir -p $(@D)
	$(TCLSH) scripts/longlife_table.tcl build/longlife $@

.PHONY: handoff handoff-docs
handoff: $(foreach level,$(LEVELS),$(call handoff_views,$(level))) $(HANDOFF_DOCS)
handoff-docs: $(HANDOFF_DOCS)
	mkdir -p doc/handoff
	$(foreach level,$(LEVELS),cp $(HANDOFF)/$(level)/pin_order.rst doc/handoff/pin_order_$(level).rst;) \
	$(foreach level,$(LEVELS),cp $(HANDOFF)/$(level)/trunk.rst doc/handoff/trunk_$(level).rst;) \
	cp $(HANDOFF)/longlife.rst doc/handoff/longlife.rst

# timing of the finished levels, one corner a session, and the gate that CI holds them to:
# negative slack or a router marker fails unless signoff/pending lists it
.PHONY: report-% gate-% gate
report-%: build/%/8_final.odb
	for corner in slow typ fast; do \
	  $(call flow_env,$*) FLOW_CORNER=$$corner FLOW_STEP=report FLOW_REPORT_HOOKS=$(PNR_REPORT_HOOKS) $(PNR_RUN) flow/finish.tcl > build/$*/report_$$corner.log 2>&1 \
	    || { tail -30 build/$*/report_$$corner.log; exit 1; }; \
	done
gate-%: report-%
	$(TCLSH) scripts/flow_gate.tcl $* build/$*/reports signoff/pending
gate: gate-sector_engine gate-roif

# pictures for the documents
doc/images/%_placed.png: build/%/5_3_place.odb flow/picture.tcl
	mkdir -p doc/images
	$(call flow_env,$*) FLOW_PICTURE=5_3_place QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > build/$*/picture.log 2>&1 < /dev/null
	cp build/$*/reports/5_3_place.png $@

doc/images/%_routed.png: build/%/8_final.odb flow/picture.tcl
	mkdir -p doc/images
	$(call flow_env,$*) FLOW_PICTURE=8_final QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > build/$*/picture.log 2>&1 < /dev/null
	cp build/$*/reports/8_final.png $@

doc/images/%_congestion.png: build/%/7_1_groute.odb flow/picture.tcl
	mkdir -p doc/images
	$(call flow_env,$*) FLOW_PICTURE=7_1_groute QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > build/$*/picture.log 2>&1 < /dev/null
	cp build/$*/reports/7_1_groute.congestion.png $@

# the whole top from its stream: partition outlines, the cells of each level, the banks,
# the clock trunk and the south edge's pins
doc/images/roif_layout.png: build/roif/roif.gds flow/gds_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/gds_picture.py $< $@ 1000 sector_engine RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: pictures
pictures: doc/images/sector_engine_placed.png doc/images/roif_placed.png doc/images/sector_engine_routed.png doc/images/roif_routed.png \
  doc/images/sector_engine_congestion.png doc/images/roif_layout.png

# floorplan and scan targets on the placed levels
check_lefs = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(if $(filter roif,$(1)),build/sector_engine/views/sector_engine.lef)
.PHONY: check-floorplan check-floorplan-%
check-floorplan-%: build/%/5_3_place.odb
	CHECK_LEVEL=$* CHECK_STAGE=placed CHECK_DEF=build/$*/5_3_place.def CHECK_LEFS="$(call check_lefs,$*)" \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/$*/check_floorplan.log 2>&1 || { grep -E 'MISS|CHECK' build/$*/check_floorplan.log; exit 1; }
	grep -E 'CHECK' build/$*/check_floorplan.log
check-floorplan: check-floorplan-sector_engine check-floorplan-roif
.PHONY: check-routed check-routed-%
check-routed-%: build/%/8_final.odb
	CHECK_LEVEL=$* CHECK_STAGE=routed CHECK_DEF=build/$*/8_final.def CHECK_LEFS="$(call check_lefs,$*)" \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/$*/check_routed.log 2>&1 || { grep -E 'MISS|CHECK' build/$*/check_routed.log; exit 1; }
	grep -E 'CHECK' build/$*/check_routed.log
check-routed: check-routed-sector_engine check-routed-roif

# the kit's technology LEF, which the long-life set-up reads, against the platform's copy,
# which the layout, its extraction and the sign-off command read
KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
.PHONY: check-lef
check-lef:
	@mkdir -p build/checks
	$(TCLSH) scripts/lef_agreement.tcl $(KIT_TECH_LEF) $(TECH_LEF) build/checks/lef_agreement.rpt

# sign-off command, by group
SIGNOFF ?= signoff
.PHONY: bench early early-%
bench:
	$(SIGNOFF) run signoff/roif.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench
early-%: build/%/5_3_place.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/5_3_place.def --out build/signoff/early_$*
early: early-sector_engine early-roif

# continuous integration; release 1.1's coverage, mutants, placed floorplan check, reset-x,
# probe and scan shift run in make signoff-older. The layouts and their checks run one after
# another, and release 1.4's bench groups (make g165-bench) run beside them from the start,
# since they read only the grade's tree and the reference sources, which are made first; the
# groups are called without their prerequisites, so that no file is made by both at once
CI_LAYOUTS := check-lef place early route gate equiv-sector_engine equiv-roif equiv-final-sector_engine equiv-final-roif \
  eco gate-eco equiv-eco bench-eco lp-ci g165-ci
.PHONY: ci
ci: g165-tree g165-reference
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -j 4 -O $(G165_GROUP_RUNS) > build/ci/g165-bench.log 2>&1 & groups=$$!; \
	$(MAKE) --no-print-directory $(CI_LAYOUTS) && layouts=0 || layouts=$$?; \
	wait $$groups && bench=0 || bench=$$?; \
	echo "release 1.4's bench groups (build/ci/g165-bench.log):"; cat build/ci/g165-bench.log; \
	if [ $$layouts -ne 0 ] || [ $$bench -ne 0 ]; then \
	  echo "make ci FAIL: layouts and checks exit $$layouts, release 1.4's bench groups exit $$bench"; exit 1; fi; \
	echo "make ci PASS"

# sign-off of release 1.3 and release 1.4 from their routed databases, then the project's
# own checks on their levels; every part runs to its end and the failures are listed
# together. releases 1.1 and 1.2, which release 1.3 carries forward, are built as its
# inputs but signed off no more here (make signoff-older); release 1.3's configurations run
# the lockstep bench, which reads release 1.2's renamed sources (lp-reference), and release
# 1.4's the compare bench, which reads release 1.3's (g165-reference)
.PHONY: signoff signoff-older
signoff: route views handoff eco handoff-eco lp-route lp-handoff lp-reference g165-route g165-handoff g165-reference
	failed=""; \
	$(SIGNOFF) run signoff/sector_engine_lp.toml || failed="$$failed signoff-sector_engine_lp"; \
	$(SIGNOFF) run signoff/roif_lp.toml || failed="$$failed signoff-roif_lp"; \
	$(SIGNOFF) run signoff/sector_engine_165.toml || failed="$$failed signoff-sector_engine_165"; \
	$(SIGNOFF) run signoff/roif_165.toml || failed="$$failed signoff-roif_165"; \
	$(MAKE) --no-print-directory lp-checks || failed="$$failed lp-checks"; \
	$(MAKE) --no-print-directory g165-checks || failed="$$failed g165-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff FAIL:$$failed"; exit 1; fi; \
	echo "make signoff PASS"

# releases 1.1 and 1.2: their configurations' whole runs and every project check on their
# levels, the placed floorplan check included
signoff-older: route views handoff eco handoff-eco
	failed=""; \
	$(SIGNOFF) run signoff/sector_engine.toml || failed="$$failed signoff-sector_engine"; \
	$(SIGNOFF) run signoff/roif.toml || failed="$$failed signoff-roif"; \
	$(SIGNOFF) run signoff/roif_eco.toml || failed="$$failed signoff-roif_eco"; \
	for target in gate check-floorplan check-routed layout-checks check-ir-workload clock-insertion equiv-final reset-x scan-shift probe readback; do \
	  $(MAKE) --no-print-directory $$target FLAT_SCOPE=hierarchy \
	    SCAN_NETLIST_sector_engine=build/sector_engine/8_final.v SCAN_NETLIST_roif=build/roif/8_final.v \
	    || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-older FAIL:$$failed"; exit 1; fi; \
	echo "make signoff-older PASS"

# release 1.2, the ROI limit as an ECO on the routed top; it reads the variables above
include eco/eco.mk

# release 1.3, the lower-power implementation of release 1.2; it reads the ECO rules above
include lp/lp.mk

# release 1.4, the 165 MHz grade of release 1.3; it reads the rules of release 1.3 above.
# release 1.3's trees link no grade165 folder
ifndef LP_INSIDE
include grade165/grade.mk
endif
