module outer_bcast
  import roif_pkg::COORD_W, roif_pkg::RSQ_W, roif_pkg::RSQ_T_W, roif_pkg::RSQ_SHIFT;
#(
  parameter int LANES = roif_pkg::LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      issue_valid,
  input  logic                      issue_test,
  input  logic                      issue_swap,
  input  logic                      issue_pass_end,
  input  logic                      issue_event_end,
  input  logic                      issue_overflow,
  input  logic [1:0]                issue_slot,
  input  logic                      issue_set,

  input  logic [3*COORD_W-1:0]      bank_rdata [2],

  output logic                      access_swap,
  output logic                      lane_swap,
  output logic signed [COORD_W-1:0] lane_x [LANES],
  output logic signed [COORD_W-1:0] lane_y [LANES],
  output logic signed [COORD_W-1:0] lane_z [LANES],
  output logic        [RSQ_T_W-1:0] lane_r3t [LANES],

  output logic                      match_valid,
  output logic                      match_test,
  output logic                      match_pass_end,
  output logic                      match_event_end,
  output logic                      match_overflow,
  output logic [1:0]                match_slot
);

  // control beside the sram access
  logic       access_valid;
  logic       access_test;
  logic       access_pass_end;
  logic       access_event_end;
  logic       access_overflow;
  logic [1:0] access_slot;
  logic       access_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_test <= 1'b0;
      access_swap <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      access_test <= issue_test;
      access_swap <= issue_swap;
    end
  end

  always_ff @(posedge clk) begin
    access_pass_end <= issue_pass_end;
    access_event_end <= issue_event_end;
    access_overflow <= issue_overflow;
    access_slot <= issue_slot;
    access_set <= issue_set;
  end

  // read registers at the macro pins
  wire [3*COORD_W-1:0] read_word [2];

  // a bank's output changes only after its read, so each set's register is clocked only
  // in the cycle after a read of that set
  for (genvar set = 0; set < 2; set++) begin : g_read
    logic read_clk;

    clock_gate u_read_gate (
      .clk,
      .enable(~rst_n | (access_test & (access_set == 1'(set)))),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    logic [3*COORD_W-1:0] word;

    always_ff @(posedge read_clk) begin
      word <= bank_rdata[set];
    end

    assign read_word[set] = word;
  end

  logic       read_valid;
  logic       read_test;
  logic       read_swap;
  logic       read_pass_end;
  logic       read_event_end;
  logic       read_overflow;
  logic [1:0] read_slot;
  logic       read_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_test <= 1'b0;
      read_swap <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_test <= access_test;
      read_swap <= access_swap;
    end
  end

  always_ff @(posedge clk) begin
    read_pass_end <= access_pass_end;
    read_event_end <= access_event_end;
    read_overflow <= access_overflow;
    read_slot <= access_slot;
    read_set <= access_set;
  end

  // the lanes take the new pass with the first hit that reaches their copies
  assign lane_swap = read_swap;

  // hit and its squared radius
  logic [3*COORD_W-1:0]      hit;
  logic signed [COORD_W-1:0] hit_x;
  logic signed [COORD_W-1:0] hit_y;
  logic signed [COORD_W-1:0] hit_z;
  // verilator lint_off UNUSEDSIGNAL
  logic [RSQ_W-1:0]          hit_r3sq;
  // verilator lint_on UNUSEDSIGNAL
  logic [RSQ_T_W-1:0]        hit_r3t;

  assign hit = read_word[read_set];
  assign hit_x = hit[3*COORD_W-1:2*COORD_W];
  assign hit_y = hit[2*COORD_W-1:COORD_W];
  assign hit_z = hit[COORD_W-1:0];
  assign hit_r3sq = hit_x * hit_x + hit_y * hit_y;
  assign hit_r3t = hit_r3sq[RSQ_W-1:RSQ_SHIFT];

  // one copy of the hit for each lane, kept apart so that each drives its own lane's
  // products; z feeds only the lanes' z compares, so one register serves them all
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic copy_clk;

    clock_gate u_copy_gate (
      .clk(clk),
      .enable(read_test),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    logic signed [COORD_W-1:0] bcast_copy_x;
    logic signed [COORD_W-1:0] bcast_copy_y;
    logic        [RSQ_T_W-1:0] bcast_copy_r3t;

    always_ff @(posedge copy_clk) begin
      bcast_copy_x <= hit_x;
      bcast_copy_y <= hit_y;
      bcast_copy_r3t <= hit_r3t;
    end

    assign lane_x[lane] = bcast_copy_x;
    assign lane_y[lane] = bcast_copy_y;
    assign lane_r3t[lane] = bcast_copy_r3t;
  end

  logic z_clk;

  clock_gate u_z_gate (
    .clk(clk),
    .enable(read_test),
    .test_enable(scan_en),
    .gated_clk(z_clk)
  );

  logic signed [COORD_W-1:0] bcast_z;

  always_ff @(posedge z_clk) begin
    bcast_z <= hit_z;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_z
    assign lane_z[lane] = bcast_z;
  end

  // control beside the lane stages: copy, products, sum with compare
  localparam int TAIL = 3;

  logic       tail_valid [TAIL];
  logic       tail_test [TAIL];
  logic       tail_pass_end [TAIL];
  logic       tail_event_end [TAIL];
  logic       tail_overflow [TAIL];
  logic [1:0] tail_slot [TAIL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TAIL; stage++) begin
        tail_valid[stage] <= 1'b0;
      end
    end else begin
      tail_valid[0] <= read_valid;
      for (int stage = 1; stage < TAIL; stage++) begin
        tail_valid[stage] <= tail_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_test[0] <= read_test;
    tail_pass_end[0] <= read_pass_end;
    tail_event_end[0] <= read_event_end;
    tail_overflow[0] <= read_overflow;
    tail_slot[0] <= read_slot;
    for (int stage = 1; stage < TAIL; stage++) begin
      tail_test[stage] <= tail_test[stage-1];
      tail_pass_end[stage] <= tail_pass_end[stage-1];
      tail_event_end[stage] <= tail_event_end[stage-1];
      tail_overflow[stage] <= tail_overflow[stage-1];
      tail_slot[stage] <= tail_slot[stage-1];
    end
  end

  assign match_valid = tail_valid[TAIL-1];
  assign match_test = tail_test[TAIL-1];
  assign match_pass_end = tail_pass_end[TAIL-1];
  assign match_event_end = tail_event_end[TAIL-1];
  assign match_overflow = tail_overflow[TAIL-1];
  assign match_slot = tail_slot[TAIL-1];

endmodule
