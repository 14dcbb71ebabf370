module sector_engine
  import roif_pkg::COORD_W, roif_pkg::COEF_W, roif_pkg::ZPRED_W, roif_pkg::RSQ_T_W, roif_pkg::TRIP_W, roif_pkg::CIRCLE_TOL_W, roif_pkg::Z_TOL_W, roif_pkg::RATIO_W, roif_pkg::ENGINE_CHAINS;
#(
  parameter int LANES = roif_pkg::LANES
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  input  logic [31:0]              hit_data,
  input  logic                     hit_owned,
  input  logic                     hit_last,
  input  logic                     hit_drop,
  input  logic                     hit_valid,
  output logic                     hit_ready,

  output logic [TRIP_W-1:0]        trip_data,
  output logic                     trip_last,
  output logic                     trip_valid,
  input  logic                     trip_ready,

  input  logic [CIRCLE_TOL_W-1:0]  cfg_circle_tol,
  input  logic [Z_TOL_W-1:0]       cfg_z_tol,
  input  logic [RATIO_W-1:0]       cfg_radius_ratio,

  output logic                     stat_overflow,
  output logic                     stat_idle,

  input  logic                     scan_en,
  input  logic                     test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic rst_n;

  reset_sync u_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // configuration registers
  logic [CIRCLE_TOL_W-1:0] circle_tol;
  logic [Z_TOL_W-1:0]      z_tol;
  logic [RATIO_W-1:0]      radius_ratio;

  // the configuration follows its pins in every cycle. a gate opened by comparing pins and
  // registers had its enable too late at 165 MHz, and the pins hold still between RUNs
  always_ff @(posedge clk_core) begin
    circle_tol <= cfg_circle_tol;
    z_tol <= cfg_z_tol;
    radius_ratio <= cfg_radius_ratio;
  end

  // hit stream
  logic [31:0] fill_data;
  logic        fill_owned;
  logic        fill_last;
  logic        fill_drop;
  logic        fill_valid;
  logic        fill_ready;

  skid_buffer #(
    .WIDTH(35)
  ) u_hit_skid (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data({hit_data, hit_owned, hit_last, hit_drop}),
    .in_valid(hit_valid),
    .in_ready(hit_ready),
    .out_data({fill_data, fill_owned, fill_last, fill_drop}),
    .out_valid(fill_valid),
    .out_ready(fill_ready)
  );

  // hit banks
  logic                 fill_overflow;
  logic                 event_ready [2];
  logic                 event_take;
  logic                 take_set;
  logic [8:0]           middle_count [2];
  logic [8:0]           outer_count [2];
  logic [16:0]          pair_count [2];
  logic                 event_overflow [2];
  logic                 free_pairs;
  logic                 free_pairs_set;
  logic                 free_outer;
  logic                 pair_read;
  logic                 inner_read;
  logic                 gen_set;
  logic [7:0]           gen_inner;
  logic [7:0]           gen_middle;
  logic [3*COORD_W:0]   inner_rdata [2];
  logic [3*COORD_W-1:0] middle_rdata [2];
  logic                 issue_test;
  logic                 issue_set;
  logic [7:0]           outer_addr;
  logic [3*COORD_W-1:0] outer_rdata [2];

  hit_banks u_banks (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_data(fill_data),
    .fill_owned(fill_owned),
    .fill_last(fill_last),
    .fill_drop(fill_drop),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_overflow(fill_overflow),
    .event_ready(event_ready),
    .event_take(event_take),
    .take_set(take_set),
    .middle_count(middle_count),
    .outer_count(outer_count),
    .pair_count(pair_count),
    .event_overflow(event_overflow),
    .free_pairs(free_pairs),
    .free_pairs_set(free_pairs_set),
    .free_outer(free_outer),
    .free_outer_set(issue_set),
    .pair_read(pair_read),
    .inner_read(inner_read),
    .pair_set(gen_set),
    .inner_addr(gen_inner),
    .middle_addr(gen_middle),
    .inner_rdata(inner_rdata),
    .middle_rdata(middle_rdata),
    .outer_read(issue_test),
    .outer_set(issue_set),
    .outer_addr(outer_addr),
    .outer_rdata(outer_rdata)
  );

  // pair load
  logic             advance;
  logic             gen_valid;
  logic             gen_null;
  logic             gen_pair;
  logic             gen_final;
  logic             gen_pass_last;
  logic [LANES-1:0] gen_lane;

  pair_gen #(
    .LANES(LANES)
  ) u_pair_gen (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .event_ready(event_ready),
    .middle_count(middle_count),
    .outer_count(outer_count),
    .pair_count(pair_count),
    .event_take(event_take),
    .take_set(take_set),
    .gen_valid(gen_valid),
    .gen_null(gen_null),
    .gen_pair(gen_pair),
    .gen_final(gen_final),
    .gen_pass_last(gen_pass_last),
    .gen_set(gen_set),
    .gen_lane(gen_lane),
    .gen_inner(gen_inner),
    .gen_middle(gen_middle),
    .pair_read(pair_read),
    .inner_read(inner_read)
  );

  logic                      open_ok;
  logic                      null_ok;
  logic                      load_busy;
  logic                      pipe_busy;
  logic [LANES-1:0]          shadow_load;
  logic signed [COEF_W-1:0]  load_c1;
  logic signed [COEF_W-1:0]  load_c2;
  logic signed [COEF_W-1:0]  load_c3;
  logic signed [ZPRED_W-1:0] load_zp;
  logic                      load_owned;
  logic                      table_write;
  logic [LANES-1:0]          table_lane;
  logic [3*COORD_W-1:0]      table_hit;
  logic                      pass_open;
  logic                      null_open;
  logic                      ready_mark;
  logic                      pass_loaded;
  logic                      open_pass_last;
  logic                      open_set;

  pair_coeff #(
    .LANES(LANES)
  ) u_pair_coeff (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .radius_ratio(radius_ratio),
    .gen_valid(gen_valid),
    .gen_null(gen_null),
    .gen_pair(gen_pair),
    .gen_final(gen_final),
    .gen_pass_last(gen_pass_last),
    .gen_set(gen_set),
    .gen_lane(gen_lane),
    .inner_rdata(inner_rdata),
    .middle_rdata(middle_rdata),
    .open_ok(open_ok),
    .null_ok(null_ok),
    .advance(advance),
    .busy(pipe_busy),
    .shadow_load(shadow_load),
    .load_c1(load_c1),
    .load_c2(load_c2),
    .load_c3(load_c3),
    .load_zp(load_zp),
    .load_owned(load_owned),
    .table_write(table_write),
    .table_lane(table_lane),
    .table_hit(table_hit),
    .pass_open(pass_open),
    .null_open(null_open),
    .ready_mark(ready_mark),
    .pass_loaded(pass_loaded),
    .open_pass_last(open_pass_last),
    .open_set(open_set),
    .free_pairs(free_pairs),
    .free_pairs_set(free_pairs_set)
  );

  assign load_busy = gen_valid || pipe_busy;

  // passes and the outer stream
  logic       access_swap;
  logic [1:0] load_slot;
  logic       slot_release;
  logic       credit_ok;
  logic       issue_valid;
  logic       issue_swap;
  logic       issue_pass_end;
  logic       issue_event_end;
  logic       issue_overflow;
  logic [1:0] issue_slot;
  logic       arb_empty;
  logic       idle;

  engine_ctrl u_ctrl (
    .clk(clk_core),
    .rst_n(rst_n),
    .pass_open(pass_open),
    .null_open(null_open),
    .ready_mark(ready_mark),
    .pass_loaded(pass_loaded),
    .open_pass_last(open_pass_last),
    .open_set(open_set),
    .access_swap(access_swap),
    .open_ok(open_ok),
    .null_ok(null_ok),
    .load_slot(load_slot),
    .slot_release(slot_release),
    .credit_ok(credit_ok),
    .outer_count(outer_count),
    .event_overflow(event_overflow),
    .issue_valid(issue_valid),
    .issue_test(issue_test),
    .issue_swap(issue_swap),
    .issue_pass_end(issue_pass_end),
    .issue_event_end(issue_event_end),
    .issue_overflow(issue_overflow),
    .issue_slot(issue_slot),
    .issue_set(issue_set),
    .outer_addr(outer_addr),
    .free_outer(free_outer),
    .fill_pending(fill_valid),
    .event_ready(event_ready),
    .load_busy(load_busy),
    .arb_empty(arb_empty),
    .idle(idle)
  );

  // outer hit broadcast
  logic                      lane_swap;
  logic signed [COORD_W-1:0] lane_x [LANES];
  logic signed [COORD_W-1:0] lane_y [LANES];
  logic signed [COORD_W-1:0] lane_z [LANES];
  logic        [RSQ_T_W-1:0] lane_r3t [LANES];
  logic                      match_valid;
  logic                      match_test;
  logic                      match_pass_end;
  logic                      match_event_end;
  logic                      match_overflow;
  logic [1:0]                match_slot;

  outer_bcast #(
    .LANES(LANES)
  ) u_bcast (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_test(issue_test),
    .issue_swap(issue_swap),
    .issue_pass_end(issue_pass_end),
    .issue_event_end(issue_event_end),
    .issue_overflow(issue_overflow),
    .issue_slot(issue_slot),
    .issue_set(issue_set),
    .bank_rdata(outer_rdata),
    .access_swap(access_swap),
    .lane_swap(lane_swap),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .lane_z(lane_z),
    .lane_r3t(lane_r3t),
    .match_valid(match_valid),
    .match_test(match_test),
    .match_pass_end(match_pass_end),
    .match_event_end(match_event_end),
    .match_overflow(match_overflow),
    .match_slot(match_slot)
  );

  // test lanes
  logic [LANES-1:0] lane_match;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    test_lane u_lane (
      .clk(clk_core),
      .scan_en(scan_en),
      .load(shadow_load[lane]),
      .load_c1(load_c1),
      .load_c2(load_c2),
      .load_c3(load_c3),
      .load_zp(load_zp),
      .load_owned(load_owned),
      .swap(lane_swap),
      .outer_x(lane_x[lane]),
      .outer_y(lane_y[lane]),
      .outer_z(lane_z[lane]),
      .outer_r3t(lane_r3t[lane]),
      .circle_tol(circle_tol),
      .z_tol(z_tol),
      .match(lane_match[lane])
    );
  end

  // matches to records
  match_arb #(
    .LANES(LANES)
  ) u_arb (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .credit_ok(credit_ok),
    .match_valid(match_valid),
    .match_test(match_test),
    .match_pass_end(match_pass_end),
    .match_event_end(match_event_end),
    .match_overflow(match_overflow),
    .match_slot(match_slot),
    .lane_match(lane_match),
    .table_write(table_write),
    .table_slot(load_slot),
    .table_lane(table_lane),
    .table_hit(table_hit),
    .slot_release(slot_release),
    .empty(arb_empty),
    .trip_data(trip_data),
    .trip_last(trip_last),
    .trip_valid(trip_valid),
    .trip_ready(trip_ready)
  );

  // status registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stat_overflow <= 1'b0;
      stat_idle <= 1'b1;
    end else begin
      stat_overflow <= fill_overflow;
      stat_idle <= idle;
    end
  end

endmodule
