# release 1.4 against release 1.3 by records: tests/grade_compare.sv stands release 1.3's
# sources beside the grade's roif, tests/pipeline_depth.sv watches the test pipeline of every
# partition and tests/match_queue.sv the match queue and pass slots of every match_arb;
# tests/grade_survivors.sv holds each engine's stat_idle and the block's drained STATUS to
# what their ports show, and the drained register to the strips' idle in every cycle.
# release 1.3's modules and its roif_pkg are renamed with a prefix, so that both releases
# stand in one simulation with packages of their own
ifndef LP_INSIDE

G165_REFERENCE := $(G165)/reference
G165_PREFIX := r13_
g165_names = $(shell sed -n -E 's/^(module|package) +([a-z0-9_]+).*/\2/p' $(LP_TREE)/rtl/*.sv | paste -sd '|')

$(G165_REFERENCE)/stamp: $(LP_TREE)/stamp
	rm -rf $(G165_REFERENCE)
	mkdir -p $(G165_REFERENCE)
	for file in $(LP_TREE)/rtl/*.sv; do \
	  sed -E 's/^( *((module|package) +)?)($(g165_names))\b/\1$(G165_PREFIX)\4/; s/\broif_pkg::/$(G165_PREFIX)roif_pkg::/g' $$file \
	    > $(G165_REFERENCE)/$(G165_PREFIX)$$(basename $$file); \
	done
	test -s $(G165_REFERENCE)/$(G165_PREFIX)roif.sv
	test -s $(G165_REFERENCE)/$(G165_PREFIX)roif_pkg.sv
	! grep -nE '^ *($(g165_names))\b' $(G165_REFERENCE)/*.sv
	! grep -nwE 'roif_pkg' $(G165_REFERENCE)/*.sv
	touch $@

.PHONY: g165-reference g165-compare
g165-reference: $(G165_REFERENCE)/stamp

# the locked bench's runs of the grade's design file, each with the grade's rtl, the reference
# and the checks. a run passes when it ends in BENCH PASS, its compare summary counts no
# mismatch, every partition prints its pipeline depth and every match_arb its queue summary
# with no violation. COMPARE_RTL, COMPARE_BENCH and COMPARE_DIR take another copy of the rtl,
# another bench and another folder for the logs. a count of summary lines is 0 where none
# is found, so that such a run is listed as failed and the loop goes on under pipefail
COMPARE_DESIGN := designs/roif_165.json
COMPARE_RTL ?= grade165/rtl
COMPARE_BENCH ?= $(G165_TREE)
COMPARE_DIR ?= $(G165)/compare

g165-compare: $(LP_TREE)/stamp $(G165_REFERENCE)/stamp
	test -s $(COMPARE_BENCH)/tb/roif_tb.sv
	test -s $(COMPARE_BENCH)/model/roif_model_pkg.sv
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)
	printf '%s\n' +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(COMPARE_RTL)/roif_pkg.sv $$(ls $(COMPARE_RTL)/*.sv | grep -v '/roif_pkg\.sv$$') \
	  $(COMPARE_BENCH)/model/roif_model_pkg.sv $(COMPARE_BENCH)/tb/roif_bench_pkg.sv $(COMPARE_BENCH)/tb/roif_tb.sv \
	  tests/grade_compare.sv tests/pipeline_depth.sv tests/match_queue.sv tests/grade_survivors.sv $(G165_REFERENCE)/$(G165_PREFIX)roif_pkg.sv \
	  $$(ls $(G165_REFERENCE)/*.sv | grep -v '/$(G165_PREFIX)roif_pkg\.sv$$') '--top-module roif_tb' > $(COMPARE_DIR)/files.f
	$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(COMPARE_DESIGN) > $(COMPARE_DIR)/runs.txt
	test $$(wc -l < $(COMPARE_DIR)/runs.txt) -eq 12
	failed=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed -E 's/(^| )\+/\1/g; s/ /,/g'); \
	  log=$(COMPARE_DIR)/$$name.log; \
	  status=0; \
	  start=$$(date +%s%N); \
	  $(SIM_RUN) -f $(COMPARE_DIR)/files.f $$arguments +period_ns=6.060 > $$log 2>&1 < /dev/null || status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  seconds="$$((tenths / 10)).$$((tenths % 10)) s"; \
	  engines=$$(grep -oE '^pipeline depth: [0-9]+ cycles from the outer-bank read to the match flag, [1-9][0-9]* tests, .*u_engine[0-3]\.' $$log \
	    | grep -oE 'u_engine[0-3]' | sort -u | wc -l || true); \
	  idles=$$(grep -oE '^engine idle: [0-9]+ cycles judged, [0-9]+ idle, [0-9]+ kept events, [0-9]+ end records, 0 violations, .*u_engine[0-3]\.' $$log \
	    | grep -oE 'u_engine[0-3]' | sort -u | wc -l || true); \
	  queues=$$(grep -oE '^match queue: [0-9]+ pushes, [0-9]+ pops, most entries [0-9]+ of [0-9]+, slot writes [0-9]+, 0 violations, .*u_engine[0-3]\.' $$log \
	    | grep -oE 'u_engine[0-3]' | sort -u | wc -l || true); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log \
	    && grep -qE '^grade compare: [0-9]+ roi records, [0-9]+ axi responses, 0 mismatches$$' $$log && [ $$engines -eq 4 ] \
	    && ! grep -q 'grade compare mismatch' $$log && ! grep -q 'pipeline depth violation' $$log \
	    && [ $$queues -eq 4 ] && ! grep -q 'match queue assertion' $$log \
	    && [ $$idles -eq 4 ] && grep -qE '^drained: [0-9]+ STATUS reads of drained, [0-9]+ cycles judged after them, 0 violations' $$log \
	    && grep -qE '^drained state: [0-9]+ cycles judged, [1-9][0-9]* drained while stopped, 0 violations' $$log \
	    && ! grep -qE '^(engine idle|drained|drained state) violation' $$log; then \
	    echo "PASS $$name ($$seconds): $$(grep '^grade compare: ' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name ($$seconds, exit $$status, depth lines of $$engines partitions, queue lines of $$queues), see $$log"; \
	    grep -m 8 -E '^grade compare|^pipeline depth|^match queue|BENCH (ERROR|FAIL)' $$log || true; \
	  fi; \
	done < $(COMPARE_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "g165-compare FAIL: $$failed of 12 runs"; exit 1; fi; \
	echo "g165-compare PASS: 12 of 12 runs"

# a directed testbench of one engine: rst_core_n at its minimum at every offset from an event's
# marker, then the same event again, whose records must be those after a long reset. a pulse
# of 4 cycles is sampled at 3 or 4 edges, so both are run. registers start at zero, as in the
# sign-off's mutant runs, so that only the reset under test clears state
ENGINE_RESET_DIR ?= $(G165)/engine_reset
ENGINE_RESET_EDGES := 4 3

.PHONY: g165-engine-reset
g165-engine-reset:
	rm -rf $(ENGINE_RESET_DIR)
	mkdir -p $(ENGINE_RESET_DIR)
	printf '%s\n' +define+FUNCTIONAL '--x-initial 0' $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(COMPARE_RTL)/roif_pkg.sv $$(ls $(COMPARE_RTL)/*.sv | grep -v '/roif_pkg\.sv$$') \
	  tests/engine_reset_tb.sv '--top-module engine_reset_tb' > $(ENGINE_RESET_DIR)/files.f
	failed=0; \
	for edges in $(ENGINE_RESET_EDGES); do \
	  log=$(ENGINE_RESET_DIR)/edges_$$edges.log; \
	  status=0; \
	  $(SIM_RUN) -f $(ENGINE_RESET_DIR)/files.f +reset_cycles=$$edges > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^ENGINE RESET PASS' $$log \
	    && grep -qE '^engine reset: [0-9]+ resets of '$$edges' cycles, [1-9][0-9]* with pairs in the coefficient pipeline, [1-9][0-9]* records compared, 0 violations' $$log \
	    && ! grep -q 'engine reset violation' $$log; then \
	    echo "PASS reset of $$edges edges: $$(grep '^engine reset: [0-9]* resets' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL reset of $$edges edges (exit $$status), see $$log"; \
	    grep -m 6 -E '^engine reset|ENGINE RESET' $$log || true; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "g165-engine-reset FAIL: $$failed of $(words $(ENGINE_RESET_EDGES)) runs"; exit 1; fi; \
	echo "g165-engine-reset PASS: $(words $(ENGINE_RESET_EDGES)) of $(words $(ENGINE_RESET_EDGES)) runs"

endif
