# proofs of release 1.4's changes against release 1.3: the z line, the configuration
# registers and the skid buffer's entries, which keep every register, by the equivalence
# checker on synthesized netlists of both levels, and the lanes' z line and compare stage as
# arithmetic by a formal check of both lanes.
# it reads the rules of release 1.3 and of the grade above it
ifndef LP_INSIDE

# release 1.3's sources with release 1.4's z line, configuration registers and skid buffer
# and nothing else, in a copy of release 1.3's tree that synthesizes with the grade's options
# and release 1.3's constraints. G165_KEPT_SOURCE takes the changes from another copy of
# release 1.4's sources, G165_KEPT and G165_KEPT_STAMP name another tree
G165_KEPT ?= $(G165)/kept
G165_KEPT_STAMP ?= g165-kept
G165_KEPT_SOURCE ?= grade165/rtl
G165_KEPT_BUILD = $(abspath $(G165_KEPT)).build

$(eval $(call content_stamp,$(G165_KEPT_STAMP),grade165/kept_rtl.py $(wildcard $(G165_KEPT_SOURCE)/*.sv)))
$(G165_KEPT)/stamp: build/stamp/$(G165_KEPT_STAMP).sha $(LP_TREE)/stamp
	mkdir -p $(G165_KEPT) $(G165_KEPT_BUILD)
	rm -rf $(addprefix $(G165_KEPT)/,rtl tb model constraints flow)
	cp -r $(LP_TREE)/tb $(LP_TREE)/model $(LP_TREE)/constraints $(LP_TREE)/flow $(G165_KEPT)/
	$(PYTHON_EXE) grade165/kept_rtl.py $(LP_TREE)/rtl $(G165_KEPT_SOURCE) $(G165_KEPT)/rtl
	for link in $(LP_LINKS) grade165; do ln -sfn $(CURDIR)/$$link $(G165_KEPT)/$$link; done
	ln -sfn $(G165_KEPT_BUILD) $(G165_KEPT)/build
	ln -sfn $(CURDIR)/tools/grade165.synth_options $(G165_KEPT)/synth.options
	touch $@

.PHONY: g165-kept g165-kept-synth equiv-g165-kept equiv-g165-kept-sector_engine equiv-g165-kept-roif
g165-kept: $(G165_KEPT)/stamp
g165-kept-synth: $(G165_KEPT)/stamp
	$(call lp_make,$(G165_KEPT)) synth-sector_engine synth-roif

# each of release 1.3's synthesized levels against the variant's, registers paired, the gates
# of either release read as the enables they stand for, scan held off; then the variant's
# netlist against its own RTL, which carries the proof to the sources. the top holds the
# partition as a box, compared at its pins, and the skid buffers of both levels are proved
# where they stand
G165_KEPT_EQUIV = $(G165_KEPT_BUILD)/equiv
equiv-g165-kept-sector_engine equiv-g165-kept-roif: equiv-g165-kept-%: g165-kept-synth
	test -s $(LP_TREE).build/$*/synth/synth.v || { echo "equiv-g165-kept: $(LP_TREE).build/$*/synth/synth.v is missing"; exit 1; }
	mkdir -p $(G165_KEPT_EQUIV)
	$(TCLSH) tools/equiv_lp.tcl $* $(LP_TREE).build/$*/synth $(G165_KEPT_BUILD)/$*/synth $(G165_KEPT_EQUIV)/$* 1800 \
	  > $(G165_KEPT_EQUIV)/$*.log 2>&1 || { tail -20 $(G165_KEPT_EQUIV)/$*.log; exit 1; }
	grep -h 'Verdict' $(G165_KEPT_EQUIV)/$*.log
	grep -q 'Verdict: EQUIVALENT ' $(G165_KEPT_EQUIV)/$*.log || { echo "equiv-g165-kept: no EQUIVALENT verdict for $*"; exit 1; }
	$(call lp_make,$(G165_KEPT)) equiv-$*
equiv-g165-kept: equiv-g165-kept-sector_engine equiv-g165-kept-roif

# both releases' lanes with every register cut, proved by the SAT solver of yosys: release 1.4's
# part_z_ok and match next states equal release 1.3's, whose match is taken through its sum
# register made a wire. G165_LANE_BEFORE and G165_LANE_AFTER take other copies of the lanes
YOSYS ?= yosys
G165_LANE_BEFORE ?= $(LP_TREE)/rtl/test_lane.sv
G165_LANE_AFTER ?= grade165/rtl/test_lane.sv
G165_FORMAL ?= $(G165)/formal
G165_FORMAL_SECONDS := 1200
G165_FORMAL_LOG = $(G165_FORMAL)/lane.log

.PHONY: formal-g165-lane
formal-g165-lane: $(LP_TREE)/stamp
	@mkdir -p $(G165_FORMAL)
	@command -v $(YOSYS) > /dev/null || { echo "formal-g165-lane FAIL: $(YOSYS) is not found"; exit 1; }
	@status=0; \
	  start=$$(date +%s%N); \
	  rm -f $(G165_FORMAL_LOG); \
	  timeout $(G165_FORMAL_SECONDS) $(YOSYS) -q -l $(G165_FORMAL_LOG) -c tests/formal/lane_g165.tcl -- \
	    $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LP_TREE)/rtl $(G165_LANE_BEFORE) grade165/rtl $(G165_LANE_AFTER) \
	    > $(G165_FORMAL)/lane.out 2>&1 < /dev/null || status=$$?; \
	  touch $(G165_FORMAL_LOG); \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  seconds="$$((tenths / 10)).$$((tenths % 10)) s"; \
	  proved=$$(grep -c 'no model found: SUCCESS!' $(G165_FORMAL_LOG) || true); \
	  models=$$(grep -c ' model found: FAIL!' $(G165_FORMAL_LOG) || true); \
	  if [ $$status -eq 0 ] && [ $$proved -eq 3 ] && [ $$models -eq 4 ] \
	    && grep -q '^lane_g165: z_same match_same rest_same proved' $(G165_FORMAL_LOG); then \
	    echo "formal-g165-lane PASS ($$seconds): release 1.4's z line, compare stage and other next states equal release 1.3's"; \
	  else \
	    if [ $$status -eq 124 ]; then echo "formal-g165-lane FAIL: no answer within $(G165_FORMAL_SECONDS) s"; fi; \
	    echo "formal-g165-lane FAIL ($$seconds, exit $$status, $$proved of 3 proved), see $(G165_FORMAL_LOG)"; \
	    grep -E '^lane_g165:|ERROR|Assertion' $(G165_FORMAL_LOG) || tail -5 $(G165_FORMAL)/lane.out; \
	    awk '/Signal Name/ { table = "" } /Signal Name/, /^$$/ { table = table $$0 "\n" } END { printf "%s", table }' $(G165_FORMAL_LOG) \
	      | grep -E '^ +\\(part_xy|part_r|part_z_ok|circle_tol|outer_z|active_zp|active_owned|z_tol|z_same|match_same|rest_same) ' || true; \
	    exit 1; \
	  fi

endif
