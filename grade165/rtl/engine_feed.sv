module engine_feed #(
  parameter bit HAS_LEFT = 1'b1,
  parameter bit HAS_RIGHT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [32:0] own_data,
  input  logic        own_valid,
  output logic        own_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0] left_data,
  input  logic        left_valid,
  input  logic [32:0] right_data,
  input  logic        right_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic        left_ready,
  output logic        right_ready,

  output logic [31:0] hit_data,
  output logic        hit_owned,
  output logic        hit_last,
  output logic        hit_drop,
  output logic        hit_valid,
  input  logic        hit_ready,

  input  logic        stat_idle,
  input  logic        end_taken,
  output logic        idle
);

  // copies from the neighbors arrive through receivers
  logic [32:0] left_word;
  logic        left_head;
  logic [32:0] right_word;
  logic        right_head;
  logic        load;
  logic        pick_left;
  logic        pick_right;
  logic        pick_marker;

  if (HAS_LEFT) begin : g_left
    skid_buffer #(.WIDTH(33)) u_left (
      .clk,
      .rst_n,
      .scan_en,
      .in_data(left_data),
      .in_valid(left_valid),
      .in_ready(left_ready),
      .out_data(left_word),
      .out_valid(left_head),
      .out_ready(load & (pick_left | pick_marker))
    );
  end else begin : g_no_left
    assign left_ready = 1'b0;
    assign left_word = '0;
    assign left_head = 1'b0;
  end

  if (HAS_RIGHT) begin : g_right
    skid_buffer #(.WIDTH(33)) u_right (
      .clk,
      .rst_n,
      .scan_en,
      .in_data(right_data),
      .in_valid(right_valid),
      .in_ready(right_ready),
      .out_data(right_word),
      .out_valid(right_head),
      .out_ready(load & (pick_right | pick_marker))
    );
  end else begin : g_no_right
    assign right_ready = 1'b0;
    assign right_word = '0;
    assign right_head = 1'b0;
  end

  // one word per cycle, copies first; the marker once every source shows its own
  assign load = hit_ready | ~hit_valid;
  wire left_hit = left_head & ~left_word[32];
  wire right_hit = right_head & ~right_word[32];
  wire own_hit = own_valid & ~own_data[32];
  wire left_marker = ~HAS_LEFT | (left_head & left_word[32]);
  wire right_marker = ~HAS_RIGHT | (right_head & right_word[32]);
  wire all_markers = own_valid & own_data[32] & left_marker & right_marker;

  wire pick_own = ~left_hit & ~right_hit & own_hit;

  assign pick_left = left_hit;
  assign pick_right = ~left_hit & right_hit;
  assign pick_marker = ~left_hit & ~right_hit & ~own_hit & all_markers;
  assign own_ready = load & (pick_own | pick_marker);

  // partition hit port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_owned <= 1'b0;
      hit_last <= 1'b0;
      hit_drop <= 1'b0;
    end else if (load) begin
      hit_valid <= pick_left | pick_right | pick_own | pick_marker;
      hit_owned <= pick_own;
      hit_last <= pick_marker;
      hit_drop <= pick_marker & own_data[0];
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk,
    .enable(load & (pick_left | pick_right | pick_own | pick_marker)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (pick_left) begin
      hit_data <= left_word[31:0];
    end else if (pick_right) begin
      hit_data <= right_word[31:0];
    end else begin
      hit_data <= own_data[31:0];
    end
  end

  // kept events inside the engine until its end record reaches the bank
  logic [3:0] kept_inside;

  wire kept_in = hit_valid & hit_ready & hit_last & ~hit_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_inside <= '0;
    end else begin
      kept_inside <= kept_inside + 4'(kept_in) - 4'(end_taken);
    end
  end

  assign idle = ~hit_valid & ~left_head & ~right_head & (kept_inside == 4'd0) & stat_idle;

endmodule
