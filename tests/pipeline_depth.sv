module pipeline_depth (
  input logic clk,
  input logic rst_n,
  input logic issue_valid,
  input logic issue_test,
  input logic match_valid,
  input logic match_test
);

  // each register from the bank's own to the match register adds one edge between the read
  // strobe and the edge that takes the match flag, so that count is the depth in cycles with
  // the bank's access as the first
  localparam int MOST_CYCLES = 8;

  longint cycle = 0;
  longint issued [$];
  longint tests = 0;
  int     depth = -1;
  int     violations = 0;
  bit     reset_seen = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 5) begin
      $display("pipeline depth violation in %m at edge %0d: %s", cycle, text);
      $error("pipeline depth violation");
    end
  endfunction

  // the broadcast never stalls a read once issued, since match_arb holds back issue_valid
  // through credit_ok instead, so every test leaves after the same number of edges. reads are
  // paired with match flags in order, and a reset drops those in flight. the strobes are taken
  // at the falling edge, where they hold the values that the next rising edge samples
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    longint next_edge;
    next_edge = cycle + 1;
    if (rst_n !== 1'b1) begin
      reset_seen = reset_seen || (rst_n === 1'b0);
      issued.delete();
    end else if (reset_seen) begin
      if (match_valid === 1'b1 && match_test === 1'b1) begin
        if (issued.size() == 0) begin
          violation("match flag of a test with no outer-bank read in flight");
        end else begin
          int edges;
          edges = int'(next_edge - issued.pop_front());
          tests++;
          if (depth < 0) begin
            depth = edges;
            if (depth > MOST_CYCLES) begin
              violation($sformatf("%0d cycles from the outer-bank read to the match flag, at most %0d allowed", depth,
                                  MOST_CYCLES));
            end
          end else if (edges != depth) begin
            violation($sformatf("test %0d took %0d edges, the first took %0d", tests, edges, depth));
          end
        end
      end
      if (issue_valid === 1'b1 && issue_test === 1'b1) begin
        issued.push_back(next_edge);
      end
    end
  end

  final begin
    $display("pipeline depth: %0d cycles from the outer-bank read to the match flag, %0d tests, %m", depth, tests);
    if (tests == 0) begin
      $display("pipeline depth violation in %m: no test reached the match flag");
      $error("pipeline depth violation");
    end
  end

endmodule

bind sector_engine pipeline_depth u_pipeline_depth (
  .clk(u_bcast.clk),
  .rst_n(u_bcast.rst_n),
  .issue_valid(u_bcast.issue_valid),
  .issue_test(u_bcast.issue_test),
  .match_valid(u_bcast.match_valid),
  .match_test(u_bcast.match_test)
);
