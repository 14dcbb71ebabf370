module cfg_sync
  import roif_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        run_strobe,
  input  logic                        stop_strobe,
  input  logic [CIRCLE_TOL_W-1:0]     circle_tol,
  input  logic [Z_TOL_W-1:0]          z_tol,
  input  logic [RATIO_W-1:0]          radius_ratio,
  input  logic [MARGIN_W-1:0]         margin,
  input  logic [2:0][2*EDGE_W-1:0]    edges,
  input  logic [LIMIT_W-1:0]          roi_limit,

  output logic [CIRCLE_TOL_W-1:0]     core_circle_tol,
  output logic [Z_TOL_W-1:0]          core_z_tol,
  output logic [RATIO_W-1:0]          core_radius_ratio,
  output logic [MARGIN_W-1:0]         core_margin,
  output logic [2:0][2*EDGE_W-1:0]    core_edges,
  output logic [LIMIT_W-1:0]          core_roi_limit,
  output logic                        running,
  output logic                        run_pulse,

  input  logic [2:0]                  layer3_hits,
  input  logic [2:0]                  overflow_hits,
  input  logic                        frame_sent,
  input  logic                        triplet_sent,
  input  logic                        event_dropped,
  input  logic                        trigger_dropped,
  input  logic                        resync,
  input  logic                        record_discarded,
  input  logic                        snapshot_idle,
  output logic [6:0][31:0]            counters,
  output logic [31:0]                 roi_discarded,
  output logic                        drained
);

  localparam logic [RATIO_W-1:0] RATIO_RESET = 12'h100;

  // covers the stop reaching the east end and one idle snapshot coming back
  localparam logic [3:0] STOP_SETTLE = 4'd8;

  // each cfg_clk strobe spans two clk_core cycles: act on its first one
  // run_seen leaves reset set, so that a RUN strobe still high as the reset ends is dropped
  // and not taken after its write was answered SLVERR (only a reset too short for cfg_clk
  // to see can end inside a strobe)
  logic run_seen;
  logic stop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b1;
      stop_seen <= 1'b0;
    end else begin
      run_seen <= run_strobe;
      stop_seen <= stop_strobe;
    end
  end

  wire run_now = run_strobe & ~run_seen;
  wire stop_now = stop_strobe & ~stop_seen;

  // run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_pulse <= 1'b0;
    end else begin
      if (stop_now) begin
        running <= 1'b0;
      end else if (run_now) begin
        running <= 1'b1;
      end
      run_pulse <= run_now & ~stop_now;
    end
  end

  // configuration copy, loaded by RUN; the gate also opens in reset, as in axi_regs
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk,
    .enable(~rst_n | run_now),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_circle_tol <= '0;
      core_z_tol <= '0;
      core_radius_ratio <= RATIO_RESET;
      core_margin <= '0;
      core_edges <= '0;
      core_roi_limit <= '0;
    end else begin
      core_circle_tol <= circle_tol;
      core_z_tol <= z_tol;
      core_radius_ratio <= radius_ratio;
      core_margin <= margin;
      core_edges <= edges;
      core_roi_limit <= roi_limit;
    end
  end

  // status counters, each clocked only when it counts
  logic [6:0] count_step;
  logic [6:0] counter_clk;
  logic       discarded_clk;

  assign count_step = {|overflow_hits, |layer3_hits, resync, trigger_dropped, event_dropped, triplet_sent, frame_sent};

  for (genvar i = 0; i < 7; i++) begin : g_counter_gate
    clock_gate u_gate (
      .clk,
      .enable(~rst_n | count_step[i]),
      .test_enable(scan_en),
      .gated_clk(counter_clk[i])
    );
  end

  clock_gate u_discarded_gate (
    .clk,
    .enable(~rst_n | record_discarded),
    .test_enable(scan_en),
    .gated_clk(discarded_clk)
  );

  always_ff @(posedge counter_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      counters[0] <= '0;
    end else begin
      counters[0] <= counters[0] + 32'(frame_sent);
    end
  end

  always_ff @(posedge counter_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      counters[1] <= '0;
    end else begin
      counters[1] <= counters[1] + 32'(triplet_sent);
    end
  end

  always_ff @(posedge counter_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      counters[2] <= '0;
    end else begin
      counters[2] <= counters[2] + 32'(event_dropped);
    end
  end

  always_ff @(posedge counter_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      counters[3] <= '0;
    end else begin
      counters[3] <= counters[3] + 32'(trigger_dropped);
    end
  end

  always_ff @(posedge counter_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      counters[4] <= '0;
    end else begin
      counters[4] <= counters[4] + 32'(resync);
    end
  end

  always_ff @(posedge counter_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      counters[5] <= '0;
    end else begin
      counters[5] <= counters[5] + 32'(layer3_hits);
    end
  end

  always_ff @(posedge counter_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      counters[6] <= '0;
    end else begin
      counters[6] <= counters[6] + 32'(overflow_hits);
    end
  end

  always_ff @(posedge discarded_clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_discarded <= '0;
    end else begin
      roi_discarded <= roi_discarded + 32'(record_discarded);
    end
  end

  // drained; a STOP to a stopped block changes nothing, so only one that stops a running
  // block waits for the settling time
  logic [3:0] settle;

  wire stopping = stop_now & running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      drained <= 1'b1;
    end else begin
      if (stopping) begin
        settle <= STOP_SETTLE;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      drained <= ~running & ~run_now & ~stopping & snapshot_idle & (settle == 4'd0);
    end
  end

endmodule
