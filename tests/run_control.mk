# run control at the block's ports: a RUN followed by a rst_cfg_n reset keeps its ROI limit, a
# STOP to a stopped, drained block changes nothing, and a word that waits behind a held marker
# takes its overlap copies from one configuration. RUN_CONTROL_RTL and RUN_CONTROL_DIR take another
# copy of the rtl and another folder for the logs. the period is the 165 MHz grade's, and release
# 1.3's sources run at 6.666
RUN_CONTROL_RTL ?= grade165/rtl
RUN_CONTROL_DIR ?= build/run_control
RUN_CONTROL_PERIOD ?= 6.060
RUN_CONTROL_RUNS := limit_reset stop_drained held_copy

.PHONY: run-control
run-control:
	test -s tests/run_control_tb.sv
	test -s $(RUN_CONTROL_RTL)/roif_pkg.sv
	test -s $(RUN_CONTROL_RTL)/roif.sv
	rm -rf $(RUN_CONTROL_DIR)
	mkdir -p $(RUN_CONTROL_DIR)
	printf '%s\n' +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(RUN_CONTROL_RTL)/roif_pkg.sv $$(ls $(RUN_CONTROL_RTL)/*.sv | grep -v '/roif_pkg\.sv$$') \
	  tests/run_control_tb.sv '--top-module run_control_tb' > $(RUN_CONTROL_DIR)/files.f
	failed=0; \
	for run in $(RUN_CONTROL_RUNS); do \
	  log=$(RUN_CONTROL_DIR)/$$run.log; \
	  status=0; \
	  $(SIM_RUN) -f $(RUN_CONTROL_DIR)/files.f +test=$$run +period_ns=$(RUN_CONTROL_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$run, see $$log"; \
	    grep -m 3 '^run control mismatch' $$log || true; \
	    grep 'BENCH FAIL' $$log || true; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "run-control FAIL: $$failed of $(words $(RUN_CONTROL_RUNS)) runs"; exit 1; fi; \
	echo "run-control PASS: $(words $(RUN_CONTROL_RUNS)) of $(words $(RUN_CONTROL_RUNS)) runs"
