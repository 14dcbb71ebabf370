module collector_stage
  import roif_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter bit FIRST = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       up_data,
  input  logic              up_token,
  input  logic              up_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic              up_ready,

  input  logic [TRIP_W:0]   bank_data,
  input  logic              bank_valid,
  output logic              bank_pop,

  output logic [31:0]       out_data,
  output logic              out_token,
  output logic              out_valid,
  input  logic              out_ready,

  output logic              idle
);

  // a token closes each event with the overflow flags in [31:28] and the triplet count in [19:0]
  logic [31:0] head_data;
  logic        head_token;
  logic        head_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic        head_pop;
  // verilator lint_on UNUSEDSIGNAL
  logic        own_turn;
  logic [3:0]  base_flags;
  logic [COUNT_W-1:0] base_count;

  wire load = out_ready | ~out_valid;
  wire own_record = bank_valid & ~bank_data[TRIP_W];
  wire own_end = bank_valid & bank_data[TRIP_W];
  wire token_in = ~own_turn & head_valid & head_token;
  wire up_record = ~own_turn & head_valid & ~head_token;
  wire own_active = own_turn | token_in;

  if (FIRST) begin : g_first
    assign up_ready = 1'b0;
    assign head_data = '0;
    assign head_token = 1'b0;
    assign head_valid = 1'b0;
    assign own_turn = 1'b1;
    assign base_flags = '0;
    assign base_count = '0;
  end else begin : g_chain
    // records of the engines to the west, then their token
    skid_buffer #(.WIDTH(33)) u_up (
      .clk,
      .rst_n,
      .scan_en,
      .in_data({up_token, up_data}),
      .in_valid(up_valid),
      .in_ready(up_ready),
      .out_data({head_token, head_data}),
      .out_valid(head_valid),
      .out_ready(head_pop)
    );

    // the token is taken in the cycle that sends this engine's first record
    logic [3:0]         acc_flags;
    logic [COUNT_W-1:0] acc_count;
    logic               turn;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else if (load) begin
        if (token_in & ~own_end) begin
          turn <= 1'b1;
        end else if (turn & own_end) begin
          turn <= 1'b0;
        end
      end
    end

    logic acc_clk;

    clock_gate u_acc_gate (
      .clk,
      .enable(load & token_in),
      .test_enable(scan_en),
      .gated_clk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_flags <= head_data[31:28];
      acc_count <= head_data[COUNT_W-1:0];
    end

    assign own_turn = turn;
    assign base_flags = token_in ? head_data[31:28] : acc_flags;
    assign base_count = token_in ? head_data[COUNT_W-1:0] : acc_count;
  end

  // this engine's part of the trailer
  wire [COUNT_W:0] count_sum = {1'b0, base_count} + {1'b0, bank_data[COUNT_W-1:0]};
  wire [COUNT_W-1:0] merged_count = count_sum[COUNT_W] ? '1 : count_sum[COUNT_W-1:0];
  wire [3:0] merged_flags = base_flags | (4'(bank_data[TRIP_W-1]) << ENGINE);

  wire send_up = up_record;
  wire send_own = own_active & own_record;
  wire send_token = own_active & own_end;

  assign head_pop = load & (up_record | token_in);
  assign bank_pop = load & (send_own | send_token);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_token <= 1'b0;
    end else if (load) begin
      out_valid <= send_up | send_own | send_token;
      out_token <= send_token;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk,
    .enable(load & (send_up | send_own | send_token)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (send_up) begin
      out_data <= head_data;
    end else if (send_own) begin
      out_data <= {2'(ENGINE), bank_data[TRIP_W-1:0]};
    end else begin
      out_data <= {merged_flags, 8'd0, merged_count};
    end
  end

  assign idle = ~out_valid & ~head_valid & (FIRST | ~own_turn);

endmodule
