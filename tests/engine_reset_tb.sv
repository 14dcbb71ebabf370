`timescale 1ns/1ps

module engine_reset_tb;

  import roif_pkg::TRIP_W;
  import roif_pkg::CIRCLE_TOL_W;
  import roif_pkg::Z_TOL_W;
  import roif_pkg::RATIO_W;
  import roif_pkg::ENGINE_CHAINS;

  // the 165 MHz grade's clk_core
  localparam real PERIOD_NS = 6.060;
  localparam int HITS_PER_LAYER = 6;
  localparam int QUIET_CYCLES = 40;
  localparam int END_LIMIT = 4000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  logic [31:0]              hit_data = '0;
  logic                     hit_owned = 1'b0;
  logic                     hit_last = 1'b0;
  logic                     hit_drop = 1'b0;
  logic                     hit_valid = 1'b0;
  logic                     hit_ready;
  logic [TRIP_W-1:0]        trip_data;
  logic                     trip_last;
  logic                     trip_valid;
  logic                     stat_overflow;
  logic                     stat_idle;
  logic [ENGINE_CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // wide tolerances, so that most triplets give a record
  sector_engine dut (
    .clk_core,
    .rst_core_n,
    .hit_data,
    .hit_owned,
    .hit_last,
    .hit_drop,
    .hit_valid,
    .hit_ready,
    .trip_data,
    .trip_last,
    .trip_valid,
    .trip_ready(1'b1),
    .cfg_circle_tol({CIRCLE_TOL_W{1'b1}}),
    .cfg_z_tol({Z_TOL_W{1'b1}}),
    .cfg_radius_ratio(RATIO_W'(12'h100)),
    .stat_overflow,
    .stat_idle,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out
  );

  longint cycle = 0;
  int     violations = 0;
  int     reset_length;
  int     last_offset;

  function automatic void violation(string text);
    violations++;
    if (violations <= 10) begin
      $display("engine reset violation at edge %0d: %s", cycle, text);
      $error("engine reset violation");
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
  end

  // records taken at each edge
  logic [TRIP_W:0] records [$];

  always @(posedge clk_core) begin
    if (trip_valid === 1'b1) begin
      records.push_back({trip_last, trip_data});
    end
  end

  // event under test
  logic [31:0] beats [$];

  function automatic logic [9:0] coordinate(int layer, int index, int axis);
    return 10'((layer * 97 + index * 41 + axis * 13) % 400 - 200);
  endfunction

  task automatic build_event();
    beats.delete();
    for (int layer = 0; layer < 3; layer++) begin
      for (int index = 0; index < HITS_PER_LAYER; index++) begin
        beats.push_back({2'(layer), coordinate(layer, index, 0), coordinate(layer, index, 1), coordinate(layer, index, 2)});
      end
    end
  endtask

  // drive after the falling edge, hold until an edge takes the beat
  task automatic send_beat(logic [31:0] data, logic last);
    @(negedge clk_core);
    hit_data = data;
    hit_owned = 1'b1;
    hit_last = last;
    hit_drop = 1'b0;
    hit_valid = 1'b1;
    forever begin
      @(posedge clk_core);
      if (hit_ready === 1'b1) begin
        break;
      end
    end
    @(negedge clk_core);
    hit_valid = 1'b0;
    hit_last = 1'b0;
  endtask

  task automatic send_event();
    foreach (beats[i]) begin
      send_beat(beats[i], 1'b0);
    end
    send_beat(32'h0000_0000, 1'b1);
  endtask

  // the input falls after an edge and rises after the given number of edges, so that the
  // first synchronizer stage samples it low at exactly that many edges
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(PERIOD_NS * 0.3);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(PERIOD_NS * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_end(string what);
    longint start;
    start = cycle;
    while (!(records.size() > 0 && records[$][TRIP_W] === 1'b1)) begin
      @(posedge clk_core);
      if (cycle - start > END_LIMIT) begin
        violation($sformatf("%s: no end record within %0d cycles", what, END_LIMIT));
        break;
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk_core);
  endtask

  // after a reset the engine holds nothing, so it gives no record and reads idle
  task automatic check_quiet(string what);
    repeat (4) @(posedge clk_core);
    for (int k = 0; k < QUIET_CYCLES; k++) begin
      @(negedge clk_core);
      if (trip_valid !== 1'b0) begin
        violation($sformatf("%s: trip_valid %b with no event sent since the reset", what, trip_valid));
        break;
      end
      if (stat_idle !== 1'b1) begin
        violation($sformatf("%s: stat_idle %b with no event sent since the reset", what, stat_idle));
        break;
      end
    end
  endtask

  logic [TRIP_W:0] reference [$];
  int              pipeline_hits = 0;
  int              records_compared = 0;

  // pairs loading or in the coefficient pipeline at the edge after which the engine's own
  // reset asserts, read before that edge, in all and by the stage they enter
  int stage_hits [4] = '{default: 0};

  always @(posedge clk_core) begin
    if (dut.u_reset.stage1 === 1'b0 && dut.rst_n === 1'b1) begin
      if (dut.load_busy === 1'b1) begin
        pipeline_hits++;
      end
      if (dut.u_pair_coeff.advance === 1'b1) begin
        stage_hits[0] += int'(dut.gen_valid === 1'b1);
        for (int stage = 1; stage < 4; stage++) begin
          stage_hits[stage] += int'(dut.u_pair_coeff.valid[stage-1] === 1'b1);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_length)) begin
      reset_length = 4;
    end
    if (!$value$plusargs("last_offset=%d", last_offset)) begin
      last_offset = 80;
    end
    build_event();

    // reference records after a long reset
    repeat (10) @(posedge clk_core);
    #(PERIOD_NS * 0.3);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_core);
    records.delete();
    send_event();
    wait_end("reference event");
    reference = records;
    if (reference.size() < 2) begin
      violation($sformatf("reference event gave %0d records", reference.size()));
    end
    $display("engine reset: reference event gives %0d records", reference.size());

    // a reset at each offset from the marker, then the event again from the start
    for (int offset = 0; offset <= last_offset; offset++) begin
      string what;
      what = $sformatf("reset of %0d cycles %0d cycles after the marker", reset_length, offset);
      send_event();
      repeat (offset) @(posedge clk_core);
      core_reset(reset_length);
      check_quiet(what);
      records.delete();
      send_event();
      wait_end(what);
      if (records.size() != reference.size()) begin
        violation($sformatf("%s: %0d records, %0d after a long reset", what, records.size(), reference.size()));
      end else begin
        foreach (records[i]) begin
          if (records[i] !== reference[i]) begin
            violation($sformatf("%s: record %0d is %h, %h after a long reset", what, i, records[i], reference[i]));
            break;
          end
        end
        records_compared += records.size();
      end
      if (stat_idle !== 1'b1) begin
        violation($sformatf("%s: stat_idle %b after the end record", what, stat_idle));
      end
    end

    $display("engine reset: %0d resets of %0d cycles, %0d with pairs in the coefficient pipeline, %0d records compared, %0d violations",
             last_offset + 1, reset_length, pipeline_hits, records_compared, violations);
    $display("engine reset: valid stages 0 to 3 set by the reset's first edge in %0d, %0d, %0d and %0d resets",
             stage_hits[0], stage_hits[1], stage_hits[2], stage_hits[3]);
    if (pipeline_hits == 0) begin
      violation("no reset met pairs in the coefficient pipeline");
    end
    if (violations == 0) begin
      $display("ENGINE RESET PASS");
    end else begin
      $display("ENGINE RESET FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 2000000);
    violation("watchdog");
    $finish;
  end

endmodule
