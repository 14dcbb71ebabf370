# release 1.3 in lockstep with release 1.2: tests/lockstep.sv is bound into the tree's roif and
# runs release 1.2's sources beside it on the same inputs, as modules renamed with a prefix so
# that both can stand in one simulation. roif_pkg is the same in both and is read once
LOCKSTEP_REFERENCE := $(LP)/reference
LOCKSTEP_PREFIX := r12_
LOCKSTEP_DIR ?= $(LP)/lockstep
lockstep_modules = $(shell sed -n -E 's/^module +([a-z0-9_]+).*/\1/p' $(ECO_SRC)/rtl/*.sv | paste -sd '|')

$(LOCKSTEP_REFERENCE)/stamp: $(ECO_SRC)/stamp
	rm -rf $(LOCKSTEP_REFERENCE)
	mkdir -p $(LOCKSTEP_REFERENCE)
	for file in $(filter-out %/roif_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)); do \
	  sed -E 's/^( *(module +)?)($(lockstep_modules))\b/\1$(LOCKSTEP_PREFIX)\3/' $$file \
	    > $(LOCKSTEP_REFERENCE)/$(LOCKSTEP_PREFIX)$$(basename $$file); \
	done
	test -s $(LOCKSTEP_REFERENCE)/$(LOCKSTEP_PREFIX)roif.sv
	! grep -nE '^ *($(lockstep_modules))\b' $(LOCKSTEP_REFERENCE)/*.sv
	touch $@

.PHONY: lp-reference lp-lockstep
lp-reference: $(LOCKSTEP_REFERENCE)/stamp

# the locked bench's runs of release 1.3's design file, each with the tree's rtl and the
# reference. a run passes when it ends in BENCH PASS and its lockstep summary has every unit's
# probe and no mismatch. LOCKSTEP_RTL and LOCKSTEP_DIR take another copy of the rtl and another
# folder for the logs
LOCKSTEP_DESIGN := designs/roif_lp.json
LOCKSTEP_RTL ?= $(LP_TREE)/rtl

lp-lockstep: $(LP_TREE)/stamp $(LOCKSTEP_REFERENCE)/stamp
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)
	printf '%s\n' +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(LOCKSTEP_RTL)/roif_pkg.sv $(filter-out %/roif_pkg.sv,$(sort $(wildcard $(LOCKSTEP_RTL)/*.sv))) \
	  $(LP_TREE)/model/roif_model_pkg.sv $(LP_TREE)/tb/roif_bench_pkg.sv $(LP_TREE)/tb/roif_tb.sv tests/lockstep.sv \
	  $(sort $(wildcard $(LOCKSTEP_REFERENCE)/*.sv)) '--top-module roif_tb' > $(LOCKSTEP_DIR)/files.f
	$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LOCKSTEP_DESIGN) > $(LOCKSTEP_DIR)/runs.txt
	test $$(wc -l < $(LOCKSTEP_DIR)/runs.txt) -eq 12
	failed=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed -E 's/(^| )\+/\1/g; s/ /,/g'); \
	  log=$(LOCKSTEP_DIR)/$$name.log; \
	  status=0; \
	  $(SIM_RUN) -f $(LOCKSTEP_DIR)/files.f $$arguments +period_ns=6.666 > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^lockstep: .* 20 of 20 unit probes, .* 0 mismatches$$' $$log \
	    && ! grep -q 'lockstep mismatch' $$log; then \
	    echo "PASS $$name: $$(grep '^lockstep: ' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name (exit $$status), see $$log"; \
	    grep -m 5 -E 'lockstep|BENCH (ERROR|FAIL)' $$log || true; \
	  fi; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "lp-lockstep FAIL: $$failed of 12 runs"; exit 1; fi; \
	echo "lp-lockstep PASS: 12 of 12 runs"
