# release 1.3: release 1.2's function in a new implementation for lower power, in the same
# outline and pins. release 1.2's sources, patched by eco/, get the power changes of lp/ in
# a tree of their own under build/lp, and the main flow runs there with its own build
# folder and settings, so that the released levels and their databases stay as they are
ifndef LP_INSIDE

LP := build/lp
LP_TREE := $(LP)/tree
LP_GATING := $(LP)/gating
# gating.patch only clocks a register when it loads a new value; activity.patch changes
# what some registers and banks do while nothing reads them; run_control.patch loads the
# limit's clk_core copy at RUN with the other fields, keeps a STOP to a stopped block from
# lowering drained, and routes a word that waits behind a held marker with the configuration
# that releases it; flow.patch groups the gate copies anew
LP_GATING_PATCHES := $(ECO_PATCHES) lp/gating.patch
LP_PATCHES := $(LP_GATING_PATCHES) lp/activity.patch lp/run_control.patch lp/flow.patch
LP_SETTINGS := $(wildcard lp/settings/*.tcl)
LP_FLOW := $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl)
LP_LINKS := Makefile tools scripts tests eco lp signoff designs design.json doc
lp_make = $(MAKE) --no-print-directory -C $(1) LP_INSIDE=1 THREADS=$(THREADS)

# $(1) tree, $(2) patches, $(3) stamp name
define lp_tree
$$(eval $$(call content_stamp,$(3),$(2) $(LP_SETTINGS) $(ECO_FROZEN) $(LP_FLOW)))
$(1)/stamp: build/stamp/$(3).sha
	mkdir -p $(1) $(1).build
	rm -rf $(addprefix $(1)/,rtl tb model constraints flow)
	cp -r rtl tb model constraints flow $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$$$patch; done
	for settings in $(LP_SETTINGS); do cat $$$$settings >> $(1)/flow/settings/$$$$(basename $$$$settings); done
	for link in $(LP_LINKS); do ln -sfn $(CURDIR)/$$$$link $(1)/$$$$link; done
	ln -sfn $(CURDIR)/$(1).build $(1)/build
	touch $$@
endef
$(eval $(call lp_tree,$(LP_TREE),$(LP_PATCHES),lp-tree))
$(eval $(call lp_tree,$(LP_GATING),$(LP_GATING_PATCHES),lp-gating))

.PHONY: lp-tree lp-synth lp-place lp-route lp-views lp-gating-synth
lp-tree: $(LP_TREE)/stamp
lp-synth: $(LP_TREE)/stamp
	$(call lp_make,$(LP_TREE)) synth
lp-place: $(LP_TREE)/stamp
	$(call lp_make,$(LP_TREE)) place
lp-route: $(LP_TREE)/stamp $(LP)/frozen.toml
	$(call lp_make,$(LP_TREE)) route views
lp-gating-synth: $(LP_GATING)/stamp
	$(call lp_make,$(LP_GATING)) synth

# the clock gates of gating.patch, proved against release 1.2's synthesized netlists with
# registers paired and every new gate read as the enable it stands for, scan held off
LP_REFERENCE_sector_engine := build/sector_engine/synth
LP_REFERENCE_roif := build/eco/synth
.PHONY: equiv-lp-gating equiv-lp-gating-sector_engine equiv-lp-gating-roif
equiv-lp-gating-sector_engine: build/sector_engine/synth/synth.v
equiv-lp-gating-roif: build/eco/synth/synth.v
equiv-lp-gating-sector_engine equiv-lp-gating-roif: equiv-lp-gating-%: lp-gating-synth
	mkdir -p $(LP)/equiv
	$(TCLSH) tools/equiv_lp.tcl $* $(LP_REFERENCE_$*) $(LP_GATING).build/$*/synth $(LP)/equiv/gating_$* 1800 \
	  > $(LP)/equiv/gating_$*.log 2>&1 || { tail -20 $(LP)/equiv/gating_$*.log; exit 1; }
	grep -h 'Verdict' $(LP)/equiv/gating_$*.log
equiv-lp-gating: equiv-lp-gating-sector_engine equiv-lp-gating-roif

# the [frozen] table of release 1.3's top, against release 1.2's final top; lp-frozen
# renews the committed copy, which the configuration holds to this one
LP_FROZEN_START := build/eco/8_final.def
$(LP)/frozen.toml: lp/frozen_table.py
	mkdir -p $(LP)
	$(PYTHON_EXE) lp/frozen_table.py $(LP_FROZEN_START) $@

.PHONY: lp-frozen
lp-frozen: $(LP)/frozen.toml
	cp $< signoff/roif_lp.frozen.toml

# release 1.3's levels through the main flow's project checks, as make signoff runs them on
# the released levels; every check runs to its end and the failures are listed together
LP_CHECKS := gate check-routed layout-checks check-ir-workload clock-insertion equiv-final reset-x scan-shift probe readback
.PHONY: lp-checks lp-handoff lp-handoff-docs
lp-checks: $(LP_TREE)/stamp
	@failed=""; \
	  for target in $(LP_CHECKS); do \
	    $(call lp_make,$(LP_TREE)) $$target FLAT_SCOPE=hierarchy \
	      SCAN_NETLIST_sector_engine=build/sector_engine/8_final.v SCAN_NETLIST_roif=build/roif/8_final.v \
	      || failed="$$failed $$target"; \
	  done; \
	  for target in equiv-lp-gating lp-lockstep lp-run-control; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "lp checks FAIL:$$failed"; exit 1; fi; \
	  echo "lp checks PASS"

# the run-control bench on release 1.3's patched rtl at its clock
.PHONY: lp-run-control
lp-run-control: $(LP_TREE)/stamp
	$(MAKE) --no-print-directory run-control RUN_CONTROL_RTL=$(LP_TREE)/rtl RUN_CONTROL_PERIOD=6.666 RUN_CONTROL_DIR=$(LP)/run_control

# hand-off views of release 1.3 from its own databases, in build/lp/tree/build/handoff
lp-handoff: $(LP_TREE)/stamp
	$(call lp_make,$(LP_TREE)) handoff
	cmp doc/handoff/pin_order_sector_engine.rst $(LP_TREE)/build/handoff/sector_engine/pin_order.rst
	cmp doc/handoff/pin_order_roif.rst $(LP_TREE)/build/handoff/roif/pin_order.rst

# the generated trunk report and long-life pages of release 1.3, kept in doc/handoff/lp
lp-handoff-docs: lp-handoff
	mkdir -p doc/handoff/lp
	$(foreach level,$(LEVELS),cp $(LP_TREE)/build/handoff/$(level)/trunk.rst doc/handoff/lp/trunk_$(level).rst;)

# the sign-off command's own groups for CI: lock, design and bench of both new configurations
.PHONY: lp-bench lp-equiv lp-gate
lp-bench: $(LP_TREE)/stamp
	$(SIGNOFF) run signoff/sector_engine_lp.toml --only lock,design,bench --out build/signoff/lp_bench_sector_engine
	$(SIGNOFF) run signoff/roif_lp.toml --only lock,design,bench --out build/signoff/lp_bench_roif
lp-equiv: lp-route equiv-lp-gating
	$(call lp_make,$(LP_TREE)) equiv-sector_engine equiv-roif equiv-final-sector_engine equiv-final-roif
lp-gate: lp-route
	$(call lp_make,$(LP_TREE)) gate

# release 1.3's power by group: its workload dump on its final netlists, and the SRAM
# monitor on its RTL
LP_BUILD := $(LP_TREE)/build
.PHONY: power-analysis-1.3
power-analysis-1.3: lp-route
	$(call lp_make,$(LP_TREE)) workload-activity
	$(MAKE) --no-print-directory power-analysis POWER_RELEASE=1.3 \
	  POWER_TOP_ODB=$(LP_BUILD)/roif/8_final.odb POWER_TOP_SPEF=$(LP_BUILD)/roif/8_final.typ.spef \
	  POWER_PARTITION_ODB=$(LP_BUILD)/sector_engine/8_final.odb POWER_PARTITION_SPEF=$(LP_BUILD)/sector_engine/8_final.typ.spef \
	  POWER_PARTITION_VIEWS=$(LP_BUILD)/sector_engine/views/sector_engine_typ_1p20V_25C.lib \
	  POWER_SAIF=$(LP_BUILD)/activity/workload.saif POWER_RTL=$(LP_TREE)/rtl POWER_BENCH=$(LP_TREE) POWER_SOURCES=$(LP_TREE)/stamp \
	  POWER_HELD_CAPTURES=1

# what CI runs of release 1.3: both levels at full size through routing, their flow gate,
# early sign-off of the placed levels, every equivalence job, and the new configurations'
# lock, design and bench
.PHONY: lp-ci lp-early
lp-early: lp-route
	$(SIGNOFF) run signoff/sector_engine_lp.toml --early $(LP_TREE)/build/sector_engine/5_3_place.def --out build/signoff/early_sector_engine_lp
	$(SIGNOFF) run signoff/roif_lp.toml --early $(LP_TREE)/build/roif/5_3_place.def --out build/signoff/early_roif_lp
lp-ci: lp-route lp-gate lp-early lp-equiv lp-run-control lp-bench

# release 1.3's pictures for the documents, from its own databases
lp_flow_env = FLOW_LEVEL=$(1) FLOW_DIR=$(LP_BUILD)/$(1) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
  $(if $(filter roif,$(1)),FLOW_BLOCK_LEFS=$(LP_BUILD)/sector_engine/views/sector_engine.lef)
doc/images/lp_%_routed.png: $(LP_TREE)/stamp flow/picture.tcl
	mkdir -p doc/images
	$(call lp_flow_env,$*) FLOW_PICTURE=8_final QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl \
	  > $(LP_BUILD)/$*/picture.log 2>&1 < /dev/null
	cp $(LP_BUILD)/$*/reports/8_final.png $@
doc/images/lp_roif_layout.png: $(LP_TREE)/stamp flow/gds_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/gds_picture.py $(LP_BUILD)/roif/roif.gds $@ 1000 sector_engine RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: lp-pictures
lp-pictures: doc/images/lp_sector_engine_routed.png doc/images/lp_roif_routed.png doc/images/lp_roif_layout.png

include lp/power.mk

# release 1.3 against release 1.2 in one simulation
include lp/lockstep.mk

endif

