module roif
  import roif_pkg::*;
(
  input  logic        clk_core,
  input  logic        cfg_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [31:0] hit0_data,
  input  logic        hit0_valid,
  input  logic        hit0_last,
  output logic        hit0_ready,
  input  logic [31:0] hit1_data,
  input  logic        hit1_valid,
  input  logic        hit1_last,
  output logic        hit1_ready,
  input  logic [31:0] hit2_data,
  input  logic        hit2_valid,
  input  logic        hit2_last,
  output logic        hit2_ready,
  input  logic [31:0] hit3_data,
  input  logic        hit3_valid,
  input  logic        hit3_last,
  output logic        hit3_ready,

  input  logic [31:0] trig_number,
  input  logic        trig_valid,
  output logic        trig_ready,

  output logic [31:0] roi_data,
  output logic        roi_valid,
  output logic        roi_last,
  input  logic        roi_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // the top's own chains, scan_in[19:16], are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  localparam int ENGINE_CFG_W = CIRCLE_TOL_W + Z_TOL_W + RATIO_W;

  // resets
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode,
    .rst_out_n(core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_in_n(rst_cfg_n),
    .test_mode,
    .rst_out_n(cfg_rst_n)
  );

  // registers and commands
  logic [CIRCLE_TOL_W-1:0]  circle_tol;
  logic [Z_TOL_W-1:0]       z_tol;
  logic [RATIO_W-1:0]       radius_ratio;
  logic [MARGIN_W-1:0]      margin;
  logic [2:0][2*EDGE_W-1:0] edges;
  logic                     run_strobe;
  logic                     stop_strobe;
  logic                     running;
  logic                     drained;
  logic [6:0][31:0]         counters;
  logic [LIMIT_W-1:0]       roi_limit;
  logic [31:0]              roi_discarded;

  axi_regs u_regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_en,
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .core_running(running),
    .core_drained(drained),
    .core_in_reset(~core_rst_n),
    .counters,
    .roi_discarded,
    .circle_tol,
    .z_tol,
    .radius_ratio,
    .margin,
    .edges,
    .roi_limit,
    .run_strobe,
    .stop_strobe
  );

  // clk_core copy of the configuration, run state and counters
  logic [CIRCLE_TOL_W-1:0]  core_circle_tol;
  logic [Z_TOL_W-1:0]       core_z_tol;
  logic [RATIO_W-1:0]       core_radius_ratio;
  logic [MARGIN_W-1:0]      core_margin;
  logic [2:0][2*EDGE_W-1:0] core_edges;
  logic [LIMIT_W-1:0]       core_roi_limit;
  logic                     run_pulse;

  logic [ENGINES-1:0][2:0]  west_layer3;
  logic [ENGINES-1:0][2:0]  west_overflow;
  logic [ENGINES-1:0][4:0]  west_east_counts;
  logic [ENGINES-1:0]       west_idle;
  logic [ENGINES-1:0]       west_discarded;

  cfg_sync u_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .run_strobe,
    .stop_strobe,
    .circle_tol,
    .z_tol,
    .radius_ratio,
    .margin,
    .edges,
    .roi_limit,
    .core_circle_tol,
    .core_z_tol,
    .core_radius_ratio,
    .core_margin,
    .core_edges,
    .core_roi_limit,
    .running,
    .run_pulse,
    .layer3_hits(west_layer3[0]),
    .overflow_hits(west_overflow[0]),
    .frame_sent(west_east_counts[0][4]),
    .triplet_sent(west_east_counts[0][3]),
    .event_dropped(west_east_counts[0][2]),
    .trigger_dropped(west_east_counts[0][1]),
    .resync(west_east_counts[0][0]),
    .record_discarded(west_discarded[0]),
    .snapshot_idle(west_idle[0]),
    .counters,
    .roi_discarded,
    .drained
  );

  // run state and configuration eastward, one register per strip
  logic [ENGINES-1:0]                   strip_running;
  logic [ENGINES-1:0]                   strip_run_pulse;
  logic [ENGINES-1:0][ENGINE_CFG_W-1:0] strip_engine_cfg;
  logic [ENGINES-1:0][MARGIN_W-1:0]     strip_margin;
  logic [ENGINES-1:0][LIMIT_W-1:0]      strip_limit;
  logic [ENGINES-1:0][2*EDGE_W-1:0]     strip_edge_left;
  logic [ENGINES-1:0][2*EDGE_W-1:0]     strip_edge_right;

  logic [2*EDGE_W-1:0] edge1_at1;
  logic [2*EDGE_W-1:0] edge2_at1;
  logic [2*EDGE_W-1:0] edge3_at1;
  logic [2*EDGE_W-1:0] edge2_at2;
  logic [2*EDGE_W-1:0] edge3_at2;
  logic [2*EDGE_W-1:0] edge3_at3;

  assign strip_running[0] = running;
  assign strip_run_pulse[0] = run_pulse;
  assign strip_engine_cfg[0] = {core_circle_tol, core_z_tol, core_radius_ratio};
  assign strip_margin[0] = core_margin;
  assign strip_limit[0] = core_roi_limit;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strip_running[ENGINES-1:1] <= '0;
      strip_run_pulse[ENGINES-1:1] <= '0;
    end else begin
      strip_running[ENGINES-1:1] <= strip_running[ENGINES-2:0];
      strip_run_pulse[ENGINES-1:1] <= strip_run_pulse[ENGINES-2:0];
    end
  end

  // a copy of each strip hop's run state beside its hit receiver, which gates the stream's
  // ready: the hop itself stands in the strip's middle, too far from the pins for the
  // output's budget at 165 MHz
  logic [ENGINES-1:0] ingress_open;

  assign ingress_open[0] = running;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ingress_open[ENGINES-1:1] <= '0;
    end else begin
      ingress_open[ENGINES-1:1] <= strip_running[ENGINES-2:0];
    end
  end

  // the configuration changes only at RUN, so each strip's copies are clocked only
  // while they differ from the copies west of them
  logic [ENGINES-1:1] strip_changed;
  logic [ENGINES-1:1] strip_clk;

  assign strip_changed[1] = (strip_engine_cfg[1] != strip_engine_cfg[0]) | (strip_margin[1] != strip_margin[0])
    | (edge1_at1 != core_edges[0]) | (edge2_at1 != core_edges[1]) | (edge3_at1 != core_edges[2]);
  assign strip_changed[2] = (strip_engine_cfg[2] != strip_engine_cfg[1]) | (strip_margin[2] != strip_margin[1])
    | (edge2_at2 != edge2_at1) | (edge3_at2 != edge3_at1);
  assign strip_changed[3] = (strip_engine_cfg[3] != strip_engine_cfg[2]) | (strip_margin[3] != strip_margin[2])
    | (edge3_at3 != edge3_at2);

  for (genvar k = 1; k < ENGINES; k++) begin : g_strip_gate
    clock_gate u_gate (
      .clk(clk_core),
      .enable(~core_rst_n | strip_changed[k]),
      .test_enable(scan_en),
      .gated_clk(strip_clk[k])
    );
  end

  always_ff @(posedge strip_clk[1]) begin
    strip_engine_cfg[1] <= strip_engine_cfg[0];
    strip_margin[1] <= strip_margin[0];
    edge1_at1 <= core_edges[0];
    edge2_at1 <= core_edges[1];
    edge3_at1 <= core_edges[2];
  end

  always_ff @(posedge strip_clk[2]) begin
    strip_engine_cfg[2] <= strip_engine_cfg[1];
    strip_margin[2] <= strip_margin[1];
    edge2_at2 <= edge2_at1;
    edge3_at2 <= edge3_at1;
  end

  always_ff @(posedge strip_clk[3]) begin
    strip_engine_cfg[3] <= strip_engine_cfg[2];
    strip_margin[3] <= strip_margin[2];
    edge3_at3 <= edge3_at2;
  end

  // the limit's copies, on gates of their own
  for (genvar k = 1; k < ENGINES; k++) begin : g_limit_copy
    logic limit_clk;

    clock_gate u_gate (
      .clk(clk_core),
      .enable(~core_rst_n | (strip_limit[k] != strip_limit[k-1])),
      .test_enable(scan_en),
      .gated_clk(limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      strip_limit[k] <= strip_limit[k-1];
    end
  end

  // strip N tests edge N on its west side and edge N+1 on its east side
  assign strip_edge_left[0] = '0;
  assign strip_edge_right[0] = core_edges[0];
  assign strip_edge_left[1] = edge1_at1;
  assign strip_edge_right[1] = edge2_at1;
  assign strip_edge_left[2] = edge2_at2;
  assign strip_edge_right[2] = edge3_at2;
  assign strip_edge_left[3] = edge3_at3;
  assign strip_edge_right[3] = '0;

  // hit pins
  logic [ENGINES-1:0][31:0] pin_data;
  logic [ENGINES-1:0]       pin_valid;
  logic [ENGINES-1:0]       pin_last;
  logic [ENGINES-1:0]       pin_ready;

  assign pin_data[0] = hit0_data;
  assign pin_data[1] = hit1_data;
  assign pin_data[2] = hit2_data;
  assign pin_data[3] = hit3_data;
  assign pin_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign pin_last = {hit3_last, hit2_last, hit1_last, hit0_last};
  assign hit0_ready = pin_ready[0];
  assign hit1_ready = pin_ready[1];
  assign hit2_ready = pin_ready[2];
  assign hit3_ready = pin_ready[3];

  // stream ingress, engine feed, ROI bank and collector stage of each strip
  logic [ENGINES-1:0][32:0] own_data;
  logic [ENGINES-1:0]       own_valid;
  logic [ENGINES-1:0]       own_ready;
  // strip 0 sends no copy west and strip 3 none east
  // verilator lint_off UNUSEDSIGNAL
  logic [ENGINES-1:0][32:0] copy_west_data;
  logic [ENGINES-1:0]       copy_west_valid;
  logic [ENGINES-1:0]       copy_west_ready;
  logic [ENGINES-1:0][32:0] copy_east_data;
  logic [ENGINES-1:0]       copy_east_valid;
  logic [ENGINES-1:0]       copy_east_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [ENGINES-1:0][15:0] mark_number;
  logic [ENGINES-1:0]       mark_valid;
  logic [ENGINES-1:0]       release_valid;
  logic [ENGINES-1:0]       release_runon;
  logic [ENGINES-1:0]       release_drop;
  logic [ENGINES-1:0]       layer3_drop;
  logic [ENGINES-1:0]       event_open;
  logic [ENGINES-1:0]       ingress_idle;

  logic [ENGINES-1:0][31:0] hit_data;
  logic [ENGINES-1:0]       hit_owned;
  logic [ENGINES-1:0]       hit_last;
  logic [ENGINES-1:0]       hit_drop;
  logic [ENGINES-1:0]       hit_valid;
  logic [ENGINES-1:0]       hit_ready;
  logic [ENGINES-1:0]       stat_idle;
  logic [ENGINES-1:0]       stat_overflow;
  logic [ENGINES-1:0]       end_taken;
  logic [ENGINES-1:0]       feed_idle;

  logic [ENGINES-1:0][TRIP_W-1:0] trip_data;
  logic [ENGINES-1:0]       trip_last;
  logic [ENGINES-1:0]       trip_valid;
  logic [ENGINES-1:0]       trip_ready;
  logic [ENGINES-1:0][TRIP_W:0] bank_data;
  logic [ENGINES-1:0]       bank_valid;
  logic [ENGINES-1:0]       bank_pop;
  logic [ENGINES-1:0]       bank_idle;

  logic [ENGINES-1:0][31:0] stage_data;
  logic [ENGINES-1:0]       stage_token;
  logic [ENGINES-1:0]       stage_valid;
  logic [ENGINES-1:0]       stage_ready;
  logic [ENGINES-1:0]       stage_idle;

  hit_ingress #(.HAS_LEFT(1'b0), .HAS_RIGHT(1'b1)) u_ingress0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .open(ingress_open[0]),
    .margin(strip_margin[0]),
    .edge_left(strip_edge_left[0]),
    .edge_right(strip_edge_right[0]),
    .hit_data(pin_data[0]),
    .hit_valid(pin_valid[0]),
    .hit_last(pin_last[0]),
    .hit_ready(pin_ready[0]),
    .own_data(own_data[0]),
    .own_valid(own_valid[0]),
    .own_ready(own_ready[0]),
    .left_data(copy_west_data[0]),
    .left_valid(copy_west_valid[0]),
    .left_ready(1'b0),
    .right_data(copy_east_data[0]),
    .right_valid(copy_east_valid[0]),
    .right_ready(copy_east_ready[0]),
    .mark_number(mark_number[0]),
    .mark_valid(mark_valid[0]),
    .release_valid(release_valid[0]),
    .release_runon(release_runon[0]),
    .release_drop(release_drop[0]),
    .layer3_drop(layer3_drop[0]),
    .event_open(event_open[0]),
    .idle(ingress_idle[0])
  );

  hit_ingress #(.HAS_LEFT(1'b1), .HAS_RIGHT(1'b1)) u_ingress1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .open(ingress_open[1]),
    .margin(strip_margin[1]),
    .edge_left(strip_edge_left[1]),
    .edge_right(strip_edge_right[1]),
    .hit_data(pin_data[1]),
    .hit_valid(pin_valid[1]),
    .hit_last(pin_last[1]),
    .hit_ready(pin_ready[1]),
    .own_data(own_data[1]),
    .own_valid(own_valid[1]),
    .own_ready(own_ready[1]),
    .left_data(copy_west_data[1]),
    .left_valid(copy_west_valid[1]),
    .left_ready(copy_west_ready[1]),
    .right_data(copy_east_data[1]),
    .right_valid(copy_east_valid[1]),
    .right_ready(copy_east_ready[1]),
    .mark_number(mark_number[1]),
    .mark_valid(mark_valid[1]),
    .release_valid(release_valid[1]),
    .release_runon(release_runon[1]),
    .release_drop(release_drop[1]),
    .layer3_drop(layer3_drop[1]),
    .event_open(event_open[1]),
    .idle(ingress_idle[1])
  );

  hit_ingress #(.HAS_LEFT(1'b1), .HAS_RIGHT(1'b1)) u_ingress2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .open(ingress_open[2]),
    .margin(strip_margin[2]),
    .edge_left(strip_edge_left[2]),
    .edge_right(strip_edge_right[2]),
    .hit_data(pin_data[2]),
    .hit_valid(pin_valid[2]),
    .hit_last(pin_last[2]),
    .hit_ready(pin_ready[2]),
    .own_data(own_data[2]),
    .own_valid(own_valid[2]),
    .own_ready(own_ready[2]),
    .left_data(copy_west_data[2]),
    .left_valid(copy_west_valid[2]),
    .left_ready(copy_west_ready[2]),
    .right_data(copy_east_data[2]),
    .right_valid(copy_east_valid[2]),
    .right_ready(copy_east_ready[2]),
    .mark_number(mark_number[2]),
    .mark_valid(mark_valid[2]),
    .release_valid(release_valid[2]),
    .release_runon(release_runon[2]),
    .release_drop(release_drop[2]),
    .layer3_drop(layer3_drop[2]),
    .event_open(event_open[2]),
    .idle(ingress_idle[2])
  );

  hit_ingress #(.HAS_LEFT(1'b1), .HAS_RIGHT(1'b0)) u_ingress3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .open(ingress_open[3]),
    .margin(strip_margin[3]),
    .edge_left(strip_edge_left[3]),
    .edge_right(strip_edge_right[3]),
    .hit_data(pin_data[3]),
    .hit_valid(pin_valid[3]),
    .hit_last(pin_last[3]),
    .hit_ready(pin_ready[3]),
    .own_data(own_data[3]),
    .own_valid(own_valid[3]),
    .own_ready(own_ready[3]),
    .left_data(copy_west_data[3]),
    .left_valid(copy_west_valid[3]),
    .left_ready(copy_west_ready[3]),
    .right_data(copy_east_data[3]),
    .right_valid(copy_east_valid[3]),
    .right_ready(1'b0),
    .mark_number(mark_number[3]),
    .mark_valid(mark_valid[3]),
    .release_valid(release_valid[3]),
    .release_runon(release_runon[3]),
    .release_drop(release_drop[3]),
    .layer3_drop(layer3_drop[3]),
    .event_open(event_open[3]),
    .idle(ingress_idle[3])
  );

  // each feed takes the eastward copies of its west neighbor and the westward copies of its east neighbor
  engine_feed #(.HAS_LEFT(1'b0), .HAS_RIGHT(1'b1)) u_feed0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .own_data(own_data[0]),
    .own_valid(own_valid[0]),
    .own_ready(own_ready[0]),
    .left_data('0),
    .left_valid(1'b0),
    .right_data(copy_west_data[1]),
    .right_valid(copy_west_valid[1]),
    // verilator lint_off PINCONNECTEMPTY
    .left_ready(),
    // verilator lint_on PINCONNECTEMPTY
    .right_ready(copy_west_ready[1]),
    .hit_data(hit_data[0]),
    .hit_owned(hit_owned[0]),
    .hit_last(hit_last[0]),
    .hit_drop(hit_drop[0]),
    .hit_valid(hit_valid[0]),
    .hit_ready(hit_ready[0]),
    .stat_idle(stat_idle[0]),
    .end_taken(end_taken[0]),
    .idle(feed_idle[0])
  );

  engine_feed #(.HAS_LEFT(1'b1), .HAS_RIGHT(1'b1)) u_feed1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .own_data(own_data[1]),
    .own_valid(own_valid[1]),
    .own_ready(own_ready[1]),
    .left_data(copy_east_data[0]),
    .left_valid(copy_east_valid[0]),
    .right_data(copy_west_data[2]),
    .right_valid(copy_west_valid[2]),
    .left_ready(copy_east_ready[0]),
    .right_ready(copy_west_ready[2]),
    .hit_data(hit_data[1]),
    .hit_owned(hit_owned[1]),
    .hit_last(hit_last[1]),
    .hit_drop(hit_drop[1]),
    .hit_valid(hit_valid[1]),
    .hit_ready(hit_ready[1]),
    .stat_idle(stat_idle[1]),
    .end_taken(end_taken[1]),
    .idle(feed_idle[1])
  );

  engine_feed #(.HAS_LEFT(1'b1), .HAS_RIGHT(1'b1)) u_feed2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .own_data(own_data[2]),
    .own_valid(own_valid[2]),
    .own_ready(own_ready[2]),
    .left_data(copy_east_data[1]),
    .left_valid(copy_east_valid[1]),
    .right_data(copy_west_data[3]),
    .right_valid(copy_west_valid[3]),
    .left_ready(copy_east_ready[1]),
    .right_ready(copy_west_ready[3]),
    .hit_data(hit_data[2]),
    .hit_owned(hit_owned[2]),
    .hit_last(hit_last[2]),
    .hit_drop(hit_drop[2]),
    .hit_valid(hit_valid[2]),
    .hit_ready(hit_ready[2]),
    .stat_idle(stat_idle[2]),
    .end_taken(end_taken[2]),
    .idle(feed_idle[2])
  );

  engine_feed #(.HAS_LEFT(1'b1), .HAS_RIGHT(1'b0)) u_feed3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .own_data(own_data[3]),
    .own_valid(own_valid[3]),
    .own_ready(own_ready[3]),
    .left_data(copy_east_data[2]),
    .left_valid(copy_east_valid[2]),
    .right_data('0),
    .right_valid(1'b0),
    .left_ready(copy_east_ready[2]),
    // verilator lint_off PINCONNECTEMPTY
    .right_ready(),
    // verilator lint_on PINCONNECTEMPTY
    .hit_data(hit_data[3]),
    .hit_owned(hit_owned[3]),
    .hit_last(hit_last[3]),
    .hit_drop(hit_drop[3]),
    .hit_valid(hit_valid[3]),
    .hit_ready(hit_ready[3]),
    .stat_idle(stat_idle[3]),
    .end_taken(end_taken[3]),
    .idle(feed_idle[3])
  );

  assign copy_west_ready[0] = 1'b0;
  assign copy_east_ready[3] = 1'b0;

  // engines
  sector_engine u_engine0 (
    .clk_core,
    .rst_core_n(core_rst_n),
    .hit_data(hit_data[0]),
    .hit_owned(hit_owned[0]),
    .hit_last(hit_last[0]),
    .hit_drop(hit_drop[0]),
    .hit_valid(hit_valid[0]),
    .hit_ready(hit_ready[0]),
    .trip_data(trip_data[0]),
    .trip_last(trip_last[0]),
    .trip_valid(trip_valid[0]),
    .trip_ready(trip_ready[0]),
    .cfg_circle_tol(strip_engine_cfg[0][ENGINE_CFG_W-1:Z_TOL_W+RATIO_W]),
    .cfg_z_tol(strip_engine_cfg[0][Z_TOL_W+RATIO_W-1:RATIO_W]),
    .cfg_radius_ratio(strip_engine_cfg[0][RATIO_W-1:0]),
    .stat_overflow(stat_overflow[0]),
    .stat_idle(stat_idle[0]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  sector_engine u_engine1 (
    .clk_core,
    .rst_core_n(core_rst_n),
    .hit_data(hit_data[1]),
    .hit_owned(hit_owned[1]),
    .hit_last(hit_last[1]),
    .hit_drop(hit_drop[1]),
    .hit_valid(hit_valid[1]),
    .hit_ready(hit_ready[1]),
    .trip_data(trip_data[1]),
    .trip_last(trip_last[1]),
    .trip_valid(trip_valid[1]),
    .trip_ready(trip_ready[1]),
    .cfg_circle_tol(strip_engine_cfg[1][ENGINE_CFG_W-1:Z_TOL_W+RATIO_W]),
    .cfg_z_tol(strip_engine_cfg[1][Z_TOL_W+RATIO_W-1:RATIO_W]),
    .cfg_radius_ratio(strip_engine_cfg[1][RATIO_W-1:0]),
    .stat_overflow(stat_overflow[1]),
    .stat_idle(stat_idle[1]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  sector_engine u_engine2 (
    .clk_core,
    .rst_core_n(core_rst_n),
    .hit_data(hit_data[2]),
    .hit_owned(hit_owned[2]),
    .hit_last(hit_last[2]),
    .hit_drop(hit_drop[2]),
    .hit_valid(hit_valid[2]),
    .hit_ready(hit_ready[2]),
    .trip_data(trip_data[2]),
    .trip_last(trip_last[2]),
    .trip_valid(trip_valid[2]),
    .trip_ready(trip_ready[2]),
    .cfg_circle_tol(strip_engine_cfg[2][ENGINE_CFG_W-1:Z_TOL_W+RATIO_W]),
    .cfg_z_tol(strip_engine_cfg[2][Z_TOL_W+RATIO_W-1:RATIO_W]),
    .cfg_radius_ratio(strip_engine_cfg[2][RATIO_W-1:0]),
    .stat_overflow(stat_overflow[2]),
    .stat_idle(stat_idle[2]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  sector_engine u_engine3 (
    .clk_core,
    .rst_core_n(core_rst_n),
    .hit_data(hit_data[3]),
    .hit_owned(hit_owned[3]),
    .hit_last(hit_last[3]),
    .hit_drop(hit_drop[3]),
    .hit_valid(hit_valid[3]),
    .hit_ready(hit_ready[3]),
    .trip_data(trip_data[3]),
    .trip_last(trip_last[3]),
    .trip_valid(trip_valid[3]),
    .trip_ready(trip_ready[3]),
    .cfg_circle_tol(strip_engine_cfg[3][ENGINE_CFG_W-1:Z_TOL_W+RATIO_W]),
    .cfg_z_tol(strip_engine_cfg[3][Z_TOL_W+RATIO_W-1:RATIO_W]),
    .cfg_radius_ratio(strip_engine_cfg[3][RATIO_W-1:0]),
    .stat_overflow(stat_overflow[3]),
    .stat_idle(stat_idle[3]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the top's chains are stitched in layout
  assign scan_out[19:16] = '0;

  // ROI banks
  roi_bank u_bank0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .trip_data(trip_data[0]),
    .trip_last(trip_last[0]),
    .trip_valid(trip_valid[0]),
    .trip_ready(trip_ready[0]),
    .head_data(bank_data[0]),
    .head_valid(bank_valid[0]),
    .head_pop(bank_pop[0]),
    .end_taken(end_taken[0]),
    .idle(bank_idle[0])
  );

  roi_bank u_bank1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .trip_data(trip_data[1]),
    .trip_last(trip_last[1]),
    .trip_valid(trip_valid[1]),
    .trip_ready(trip_ready[1]),
    .head_data(bank_data[1]),
    .head_valid(bank_valid[1]),
    .head_pop(bank_pop[1]),
    .end_taken(end_taken[1]),
    .idle(bank_idle[1])
  );

  roi_bank u_bank2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .trip_data(trip_data[2]),
    .trip_last(trip_last[2]),
    .trip_valid(trip_valid[2]),
    .trip_ready(trip_ready[2]),
    .head_data(bank_data[2]),
    .head_valid(bank_valid[2]),
    .head_pop(bank_pop[2]),
    .end_taken(end_taken[2]),
    .idle(bank_idle[2])
  );

  roi_bank u_bank3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .trip_data(trip_data[3]),
    .trip_last(trip_last[3]),
    .trip_valid(trip_valid[3]),
    .trip_ready(trip_ready[3]),
    .head_data(bank_data[3]),
    .head_valid(bank_valid[3]),
    .head_pop(bank_pop[3]),
    .end_taken(end_taken[3]),
    .idle(bank_idle[3])
  );

  // collector chain, west to east
  collector_stage #(.ENGINE(0), .FIRST(1'b1)) u_stage0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .up_data('0),
    .up_token(1'b0),
    .up_valid(1'b0),
    // verilator lint_off PINCONNECTEMPTY
    .up_ready(),
    // verilator lint_on PINCONNECTEMPTY
    .bank_data(bank_data[0]),
    .bank_valid(bank_valid[0]),
    .bank_pop(bank_pop[0]),
    .out_data(stage_data[0]),
    .out_token(stage_token[0]),
    .out_valid(stage_valid[0]),
    .out_ready(stage_ready[0]),
    .idle(stage_idle[0])
  );

  collector_stage #(.ENGINE(1), .FIRST(1'b0)) u_stage1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .up_data(stage_data[0]),
    .up_token(stage_token[0]),
    .up_valid(stage_valid[0]),
    .up_ready(stage_ready[0]),
    .bank_data(bank_data[1]),
    .bank_valid(bank_valid[1]),
    .bank_pop(bank_pop[1]),
    .out_data(stage_data[1]),
    .out_token(stage_token[1]),
    .out_valid(stage_valid[1]),
    .out_ready(stage_ready[1]),
    .idle(stage_idle[1])
  );

  collector_stage #(.ENGINE(2), .FIRST(1'b0)) u_stage2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .up_data(stage_data[1]),
    .up_token(stage_token[1]),
    .up_valid(stage_valid[1]),
    .up_ready(stage_ready[1]),
    .bank_data(bank_data[2]),
    .bank_valid(bank_valid[2]),
    .bank_pop(bank_pop[2]),
    .out_data(stage_data[2]),
    .out_token(stage_token[2]),
    .out_valid(stage_valid[2]),
    .out_ready(stage_ready[2]),
    .idle(stage_idle[2])
  );

  collector_stage #(.ENGINE(3), .FIRST(1'b0)) u_stage3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .up_data(stage_data[2]),
    .up_token(stage_token[2]),
    .up_valid(stage_valid[2]),
    .up_ready(stage_ready[2]),
    .bank_data(bank_data[3]),
    .bank_valid(bank_valid[3]),
    .bank_pop(bank_pop[3]),
    .out_data(stage_data[3]),
    .out_token(stage_token[3]),
    .out_valid(stage_valid[3]),
    .out_ready(stage_ready[3]),
    .idle(stage_idle[3])
  );

  // east end: trigger queue, alignment, frame output
  logic [31:0] trig_head;
  logic        trig_head_valid;
  logic        trig_pop;
  logic        trig_idle;

  trig_fifo u_trig (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .open(strip_running[ENGINES-1]),
    .trig_number,
    .trig_valid,
    .trig_ready,
    .head_number(trig_head),
    .head_valid(trig_head_valid),
    .head_pop(trig_pop),
    .idle(trig_idle)
  );

  logic [ENGINES-1:0][15:0] align_mark_number;
  logic [ENGINES-1:0]       align_mark_valid;
  logic [ENGINES-1:0]       align_event_open;
  logic [ENGINES-1:0]       align_release_valid;
  logic                     align_release_runon;
  logic                     align_release_drop;
  logic [31:0]              frame_number;
  logic                     frame_valid;
  logic                     frame_ready;
  logic                     event_dropped;
  logic                     trigger_dropped;
  logic                     resync;
  logic                     align_idle;

  event_align u_align (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .mark_valid(align_mark_valid),
    .mark_number(align_mark_number),
    .release_valid(align_release_valid),
    .release_runon(align_release_runon),
    .release_drop(align_release_drop),
    .trig_number(trig_head),
    .trig_valid(trig_head_valid),
    .trig_pop,
    .frame_number,
    .frame_valid,
    .frame_ready,
    .run_pulse(strip_run_pulse[ENGINES-1]),
    .event_open(align_event_open),
    .event_dropped,
    .trigger_dropped,
    .resync,
    .idle(align_idle)
  );

  logic frame_sent;
  logic triplet_sent;
  logic record_discarded;
  logic collector_idle;

  collector u_collector (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en,
    .chain_data(stage_data[ENGINES-1]),
    .chain_token(stage_token[ENGINES-1]),
    .chain_valid(stage_valid[ENGINES-1]),
    .chain_ready(stage_ready[ENGINES-1]),
    .frame_number,
    .frame_valid,
    .frame_ready,
    .roi_data,
    .roi_valid,
    .roi_last,
    .roi_ready,
    .limit(strip_limit[ENGINES-1]),
    .frame_sent,
    .triplet_sent,
    .record_discarded,
    .idle(collector_idle)
  );

  // links between each stream and the alignment, one register per strip crossed
  logic [ENGINES-1:0][ENGINES-1:0] link_busy;

  for (genvar k = 0; k < ENGINES; k++) begin : g_link
    localparam int HOPS = ENGINES - 1 - k;

    if (HOPS == 0) begin : g_near
      assign align_mark_valid[k] = mark_valid[k];
      assign align_mark_number[k] = mark_number[k];
      assign align_event_open[k] = event_open[k];
      assign release_valid[k] = align_release_valid[k];
      assign release_runon[k] = align_release_runon;
      assign release_drop[k] = align_release_drop;
      assign link_busy[k] = '0;
    end else begin : g_far
      // east-going registers sit at strips k+1 to 3, west-going ones at strips 3 down to k+1
      logic [HOPS:1]       mark_valid_hop;
      logic [HOPS:1][15:0] mark_number_hop;
      logic [HOPS:1]       open_hop;
      logic [HOPS:1]       release_valid_hop;
      logic [HOPS:1][1:0]  release_kind_hop;

      wire [HOPS:0]       mark_valid_line = {mark_valid_hop, mark_valid[k]};
      wire [HOPS:0][15:0] mark_number_line = {mark_number_hop, mark_number[k]};
      wire [HOPS:0]       open_line = {open_hop, event_open[k]};
      wire [HOPS:0]       release_valid_line = {release_valid_hop, align_release_valid[k]};
      wire [HOPS:0][1:0]  release_kind_line = {release_kind_hop, align_release_runon, align_release_drop};

      always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
          mark_valid_hop <= '0;
          open_hop <= '0;
          release_valid_hop <= '0;
        end else begin
          mark_valid_hop <= mark_valid_line[HOPS-1:0];
          open_hop <= open_line[HOPS-1:0];
          release_valid_hop <= release_valid_line[HOPS-1:0];
        end
      end

      // a trigger number and a release kind are read only with their valid bits, so each hop
      // takes them only with those bits
      for (genvar hop = 1; hop <= HOPS; hop++) begin : g_hop
        logic number_clk;
        logic kind_clk;

        clock_gate u_number_gate (
          .clk(clk_core),
          .enable(~core_rst_n | mark_valid_line[hop-1]),
          .test_enable(scan_en),
          .gated_clk(number_clk)
        );

        clock_gate u_kind_gate (
          .clk(clk_core),
          .enable(~core_rst_n | release_valid_line[hop-1]),
          .test_enable(scan_en),
          .gated_clk(kind_clk)
        );

        always_ff @(posedge number_clk) begin
          mark_number_hop[hop] <= mark_number_line[hop-1];
        end

        always_ff @(posedge kind_clk) begin
          release_kind_hop[hop] <= release_kind_line[hop-1];
        end
      end

      assign align_mark_valid[k] = mark_valid_line[HOPS];
      assign align_mark_number[k] = mark_number_line[HOPS];
      assign align_event_open[k] = open_line[HOPS];
      assign release_valid[k] = release_valid_line[HOPS];
      assign release_runon[k] = release_kind_line[HOPS][1];
      assign release_drop[k] = release_kind_line[HOPS][0];

      // east-going hop h lies in strip k+h, west-going hop h in strip 4-h
      for (genvar s = 0; s < ENGINES; s++) begin : g_strip
        if (s > k) begin : g_crossed
          assign link_busy[k][s] = mark_valid_hop[s-k] | release_valid_hop[ENGINES-s];
        end else begin : g_not_crossed
          assign link_busy[k][s] = 1'b0;
        end
      end
    end
  end

  // what each strip holds that can still move
  logic [ENGINES-1:0] strip_idle;
  logic [ENGINES-1:0] strip_links_busy;

  always_comb begin
    for (int s = 0; s < ENGINES; s++) begin
      strip_links_busy[s] = 1'b0;
      for (int k = 0; k < ENGINES; k++) begin
        strip_links_busy[s] = strip_links_busy[s] | link_busy[k][s];
      end
      strip_idle[s] = ingress_idle[s] & feed_idle[s] & bank_idle[s] & stage_idle[s] & ~strip_links_busy[s];
    end
  end

  wire east_idle = trig_idle & align_idle & collector_idle;

  // counts and the idle snapshot westward; each strip's idle waits so that all are sampled in one cycle
  logic [ENGINES-1:0] idle_delayed;

  for (genvar s = 0; s < ENGINES; s++) begin : g_west
    localparam int WAIT = ENGINES - 1 - s;

    if (WAIT == 0) begin : g_no_wait
      assign idle_delayed[s] = strip_idle[s];
    end else begin : g_wait
      logic [WAIT:1] idle_hop;
      wire [WAIT:0] idle_line = {idle_hop, strip_idle[s]};

      always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
          idle_hop <= '1;
        end else begin
          idle_hop <= idle_line[WAIT-1:0];
        end
      end

      assign idle_delayed[s] = idle_line[WAIT];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      west_layer3 <= '0;
      west_overflow <= '0;
      west_east_counts <= '0;
      west_idle <= '1;
      west_discarded <= '0;
    end else begin
      west_layer3[ENGINES-1] <= 3'(layer3_drop[ENGINES-1]);
      west_overflow[ENGINES-1] <= 3'(stat_overflow[ENGINES-1]);
      west_east_counts[ENGINES-1] <= {frame_sent, triplet_sent, event_dropped, trigger_dropped, resync};
      west_idle[ENGINES-1] <= east_idle & idle_delayed[ENGINES-1];
      west_discarded[ENGINES-1] <= record_discarded;
      for (int s = 0; s < ENGINES - 1; s++) begin
        west_layer3[s] <= west_layer3[s+1] + 3'(layer3_drop[s]);
        west_overflow[s] <= west_overflow[s+1] + 3'(stat_overflow[s]);
        west_east_counts[s] <= west_east_counts[s+1];
        west_idle[s] <= west_idle[s+1] & idle_delayed[s];
        west_discarded[s] <= west_discarded[s+1];
      end
    end
  end

endmodule
