module pair_coeff
  import roif_pkg::COORD_W, roif_pkg::COEF_W, roif_pkg::ZPRED_W, roif_pkg::RSQ_W, roif_pkg::RATIO_W, roif_pkg::RATIO_FRAC, roif_pkg::C12_SHIFT, roif_pkg::C3_SHIFT;
#(
  parameter int LANES = roif_pkg::LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [RATIO_W-1:0]        radius_ratio,

  input  logic                      gen_valid,
  input  logic                      gen_null,
  input  logic                      gen_pair,
  input  logic                      gen_final,
  input  logic                      gen_pass_last,
  input  logic                      gen_set,
  input  logic [LANES-1:0]          gen_lane,

  input  logic [3*COORD_W:0]        inner_rdata [2],
  input  logic [3*COORD_W-1:0]      middle_rdata [2],

  input  logic                      open_ok,
  input  logic                      null_ok,
  output logic                      advance,
  output logic                      busy,

  output logic [LANES-1:0]          shadow_load,
  output logic signed [COEF_W-1:0]  load_c1,
  output logic signed [COEF_W-1:0]  load_c2,
  output logic signed [COEF_W-1:0]  load_c3,
  output logic signed [ZPRED_W-1:0] load_zp,
  output logic                      load_owned,

  output logic                      table_write,
  output logic [LANES-1:0]          table_lane,
  output logic [3*COORD_W-1:0]      table_hit,

  output logic                      pass_open,
  output logic                      null_open,
  output logic                      ready_mark,
  output logic                      pass_loaded,
  output logic                      open_pass_last,
  output logic                      open_set,

  output logic                      free_pairs,
  output logic                      free_pairs_set
);

  // a pass may be handed on once at most two of its lanes are still to come
  localparam int READY_LANE = (LANES >= 3) ? LANES - 3 : 0;
  localparam int STAGES = 4;
  localparam int READ = 1;
  localparam int LAST = STAGES - 1;

  localparam int RSQ_SIGNED_W = RSQ_W + 1;
  localparam int C12_FULL_W = COORD_W + RSQ_SIGNED_W;
  localparam int C3_FULL_W = 2 * COORD_W + 1;
  localparam int ZK_W = COORD_W + 1 + RATIO_W + 1;

  logic pipe_clk;

  // an empty pipeline with nothing to take in holds
  clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance & (gen_valid | busy)),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // control: beside the sram access, read registers, two arithmetic stages
  logic             valid [STAGES];
  logic             null_item [STAGES];
  logic             pair [STAGES];
  logic             final_pair [STAGES];
  logic             pass_last [STAGES];
  logic             set [STAGES];
  logic [LANES-1:0] lane [STAGES];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= gen_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    null_item[0] <= gen_null;
    pair[0] <= gen_pair;
    final_pair[0] <= gen_final;
    pass_last[0] <= gen_pass_last;
    set[0] <= gen_set;
    lane[0] <= gen_lane;
    for (int stage = 1; stage < STAGES; stage++) begin
      null_item[stage] <= null_item[stage-1];
      pair[stage] <= pair[stage-1];
      final_pair[stage] <= final_pair[stage-1];
      pass_last[stage] <= pass_last[stage-1];
      set[stage] <= set[stage-1];
      lane[stage] <= lane[stage-1];
    end
  end

  // hand-over of the last stage to the lanes
  logic take;

  assign take = valid[LAST] && (null_item[LAST] ? null_ok : (lane[LAST][0] ? open_ok : 1'b1));
  assign advance = !valid[LAST] || take;
  assign busy = valid[0] || valid[1] || valid[2] || valid[3];

  assign shadow_load = lane[LAST] & {LANES{take && !null_item[LAST]}};
  assign table_write = take && !null_item[LAST] && pair[LAST];
  assign table_lane = lane[LAST];
  assign pass_open = take && !null_item[LAST] && lane[LAST][0];
  assign null_open = take && null_item[LAST];
  assign ready_mark = take && !null_item[LAST] && lane[LAST][READY_LANE];
  assign pass_loaded = take && !null_item[LAST] && lane[LAST][LANES-1];
  assign open_pass_last = pass_last[LAST];
  assign open_set = set[LAST];

  // the banks of a set are free once its last pair has left the read registers
  assign free_pairs = advance && valid[READ] && final_pair[READ];
  assign free_pairs_set = set[READ];

  // read registers at the macro pins
  logic [3*COORD_W:0]   read_inner [2];
  logic [3*COORD_W-1:0] read_middle [2];

  always_ff @(posedge pipe_clk) begin
    read_inner[0] <= inner_rdata[0];
    read_inner[1] <= inner_rdata[1];
    read_middle[0] <= middle_rdata[0];
    read_middle[1] <= middle_rdata[1];
  end

  // pair of hits
  logic [3*COORD_W:0]        inner;
  logic [3*COORD_W-1:0]      middle;
  logic signed [COORD_W-1:0] x1;
  logic signed [COORD_W-1:0] y1;
  logic signed [COORD_W-1:0] z1;
  logic signed [COORD_W-1:0] x2;
  logic signed [COORD_W-1:0] y2;
  logic signed [COORD_W-1:0] z2;
  logic signed [RATIO_W:0]   ratio;

  assign inner = read_inner[set[READ]];
  assign middle = read_middle[set[READ]];
  assign x1 = inner[3*COORD_W-1:2*COORD_W];
  assign y1 = inner[2*COORD_W-1:COORD_W];
  assign z1 = inner[COORD_W-1:0];
  assign x2 = middle[3*COORD_W-1:2*COORD_W];
  assign y2 = middle[2*COORD_W-1:COORD_W];
  assign z2 = middle[COORD_W-1:0];
  assign ratio = $signed({1'b0, radius_ratio});

  // first stage: radii, C3 and the z slope
  // the low bits of the full-width terms only carry into the kept ones
  // verilator lint_off UNUSEDSIGNAL
  logic signed [C3_FULL_W-1:0] c3_full;
  // verilator lint_on UNUSEDSIGNAL

  assign c3_full = x1 * y2 - x2 * y1;

  logic [RSQ_W-1:0]          square_r1;
  logic [RSQ_W-1:0]          square_r2;
  logic signed [COEF_W-1:0]  square_c3;
  logic signed [ZK_W-1:0]    square_zk;
  logic signed [COORD_W-1:0] square_x1;
  logic signed [COORD_W-1:0] square_y1;
  logic signed [COORD_W-1:0] square_z1;
  logic signed [COORD_W-1:0] square_x2;
  logic signed [COORD_W-1:0] square_y2;
  logic                      square_owned;

  always_ff @(posedge pipe_clk) begin
    square_r1 <= x1 * x1 + y1 * y1;
    square_r2 <= x2 * x2 + y2 * y2;
    square_c3 <= c3_full[C3_FULL_W-1:C3_SHIFT];
    square_zk <= (ZK_W'(z2) - ZK_W'(z1)) * ratio;
    square_x1 <= x1;
    square_y1 <= y1;
    square_z1 <= z1;
    square_x2 <= x2;
    square_y2 <= y2;
    square_owned <= inner[3*COORD_W] && pair[READ];
  end

  // second stage: C1, C2 and the predicted z
  logic signed [RSQ_SIGNED_W-1:0] r1;
  logic signed [RSQ_SIGNED_W-1:0] r2;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [C12_FULL_W-1:0]   c1_full;
  logic signed [C12_FULL_W-1:0]   c2_full;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [ZPRED_W-1:0]      z_step;

  assign r1 = $signed({1'b0, square_r1});
  assign r2 = $signed({1'b0, square_r2});
  assign c1_full = square_y1 * r2 - square_y2 * r1;
  assign c2_full = square_x2 * r1 - square_x1 * r2;
  assign z_step = ZPRED_W'(square_zk >>> RATIO_FRAC);

  always_ff @(posedge pipe_clk) begin
    load_c1 <= c1_full[C12_FULL_W-1:C12_SHIFT];
    load_c2 <= c2_full[C12_FULL_W-1:C12_SHIFT];
    load_c3 <= square_c3;
    load_zp <= ZPRED_W'(square_z1) + z_step;
    load_owned <= square_owned;
    table_hit <= {square_x1, square_y1, square_z1};
  end

endmodule
