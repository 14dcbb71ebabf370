module run_state_probe;

  roif_tb bench ();

  // the bench stays at the ports; this probe reads the clk_core run state behind them, which a
  // core reset clears before any port can show it
  task automatic show_state(string when);
    $display("probe %s: synchronizers %b%b %b%b, circle_tol %h z_tol %h ratio %h margin %h, run_strobe %b bvalid %b rvalid %b, running %b drained %b settle %h, frames %h overflow %h, trigger count %h, engine slots %h %h %h %h",
             when, bench.dut.u_core_reset.stage1, bench.dut.u_core_reset.stage2, bench.dut.u_cfg_reset.stage1,
             bench.dut.u_cfg_reset.stage2, bench.dut.u_regs.circle_tol, bench.dut.u_regs.z_tol,
             bench.dut.u_regs.radius_ratio, bench.dut.u_regs.margin, bench.dut.u_regs.run_strobe,
             bench.dut.u_regs.s_axi_bvalid, bench.dut.u_regs.s_axi_rvalid, bench.dut.u_sync.running,
             bench.dut.u_sync.drained, bench.dut.u_sync.settle, bench.dut.u_sync.counters[0],
             bench.dut.u_sync.counters[6], bench.dut.u_trig.store_count, bench.dut.u_engine0.u_ctrl.slots_used,
             bench.dut.u_engine1.u_ctrl.slots_used, bench.dut.u_engine2.u_ctrl.slots_used,
             bench.dut.u_engine3.u_ctrl.slots_used);
  endtask

  // start state, before the first clock edge, and after the first resets
  initial begin
    #1;
    show_state("start");
    wait (bench.bench_started);
    repeat (4) @(posedge bench.clk_core);
    show_state("after reset");
  end

  // every RUN write against the run state: OKAY must set it, SLVERR must not, by the cfg_clk
  // cycle after the response
  bit address_taken = 0;
  bit data_taken = 0;
  bit address_control = 0;
  bit data_run = 0;
  bit pending = 0;
  bit answered = 0;
  bit seen = 0;
  logic [1:0] answer;
  int edges_after = 0;
  longint handshake = 0;
  longint response = 0;
  int judged = 0;
  int misses = 0;

  always @(posedge bench.clk_core) begin
    if (pending && bench.dut.running === 1'b1) begin
      seen = 1;
    end
    if (answered) begin
      edges_after++;
      if (edges_after >= 2) begin
        judged++;
        $display("probe RUN: handshake at edge %0d, response %0d at edge %0d, run state set %0d", handshake, answer,
                 response, seen);
        if (answer === 2'b00 && !seen) begin
          misses++;
          $display("probe MISS: RUN answered OKAY at edge %0d, but the clk_core run state never set", response);
        end
        if (answer === 2'b10 && seen) begin
          misses++;
          $display("probe MISS: RUN answered SLVERR at edge %0d, but the clk_core run state set", response);
        end
        pending = 0;
        answered = 0;
      end
    end
  end

  always @(posedge bench.cfg_clk) begin
    if (bench.s_axi_awvalid && bench.s_axi_awready) begin
      address_taken = 1;
      address_control = bench.s_axi_awaddr[11:2] == 10'h001;
    end
    if (bench.s_axi_wvalid && bench.s_axi_wready) begin
      data_taken = 1;
      data_run = bench.s_axi_wstrb == 4'hF && bench.s_axi_wdata[1:0] == 2'b01;
    end
    if (pending && !answered && bench.s_axi_bvalid && bench.s_axi_bready) begin
      answered = 1;
      answer = bench.s_axi_bresp;
      response = bench.cycle;
      edges_after = 0;
    end
    if (address_taken && data_taken) begin
      address_taken = 0;
      data_taken = 0;
      if (address_control && data_run) begin
        pending = 1;
        answered = 0;
        seen = 0;
        handshake = bench.cycle;
      end
    end

    // a write cut by rst_cfg_n may act once or not at all
    if (!bench.rst_cfg_n) begin
      address_taken = 0;
      data_taken = 0;
      pending = 0;
      answered = 0;
    end
  end

  final begin
    $display("probe: %0d RUN writes judged, %0d misses", judged, misses);
    if (misses > 0) begin
      $error("PROBE FAIL");
    end else begin
      $display("PROBE PASS");
    end
  end

endmodule
