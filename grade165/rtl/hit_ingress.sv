module hit_ingress
  import roif_pkg::*;
#(
  parameter bit HAS_LEFT = 1'b1,
  parameter bit HAS_RIGHT = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,
  input  logic [MARGIN_W-1:0]   margin,
  // an edge of the concentrator is not tested
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*EDGE_W-1:0]   edge_left,
  input  logic [2*EDGE_W-1:0]   edge_right,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [31:0]           hit_data,
  input  logic                  hit_valid,
  input  logic                  hit_last,
  output logic                  hit_ready,

  output logic [32:0]           own_data,
  output logic                  own_valid,
  input  logic                  own_ready,
  output logic [32:0]           left_data,
  output logic                  left_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  left_ready,
  input  logic                  right_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [32:0]           right_data,
  output logic                  right_valid,

  output logic [15:0]           mark_number,
  output logic                  mark_valid,
  input  logic                  release_valid,
  input  logic                  release_runon,
  input  logic                  release_drop,

  output logic                  layer3_drop,
  output logic                  event_open,
  output logic                  idle
);

  // pin receiver, closed while stopped
  logic [32:0] in_word;
  logic        in_valid;
  logic        in_ready;
  logic        pin_ready;

  skid_buffer #(.WIDTH(33)) u_pin (
    .clk,
    .rst_n,
    .scan_en,
    .in_data({hit_last, hit_data}),
    .in_valid(hit_valid & open),
    .in_ready(pin_ready),
    .out_data(in_word),
    .out_valid(in_valid),
    .out_ready(in_ready)
  );

  assign hit_ready = pin_ready & open;

  // layer 3 words leave here
  wire in_last = in_word[32];
  wire in_layer3 = ~in_last & (in_word[31:30] == 2'd3);

  assign layer3_drop = in_valid & in_layer3;

  // stage 1: the word alone, so that the products start from a register
  logic        s1_valid;
  logic [32:0] s1_word;
  logic        s1_free;
  logic        s1_clk;
  logic        s2_free;
  logic        s3_free;

  wire s1_load = in_valid & ~in_layer3 & s1_free;

  assign in_ready = in_layer3 | s1_free;
  assign s1_free = ~s1_valid | s2_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= in_valid & ~in_layer3;
    end
  end

  clock_gate u_s1_gate (
    .clk,
    .enable(s1_load),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word <= in_word;
  end

  // stage 2: the word and the products of each edge test
  localparam int PRODUCT_W = COORD_W + EDGE_W;
  localparam int CROSS_W = PRODUCT_W + 1;
  localparam int REACH_W = CROSS_W - EDGE_FRAC;

  logic        s2_valid;
  logic [32:0] s2_word;
  logic        s2_clk;
  logic        left_near;
  logic        right_near;

  wire s2_load = s1_valid & s2_free;

  assign s2_free = ~s2_valid | s3_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_s2_gate (
    .clk,
    .enable(s2_load),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_word <= s1_word;
  end

  // a RUN brings this strip its new edges and margin in the cycle in which open rises, and a
  // word that waits here then takes its products again from them. RUN is taken only while
  // the block is drained, so no word enters this stage in that cycle
  logic was_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_open <= 1'b0;
    end else begin
      was_open <= open;
    end
  end

  wire refresh = open & ~was_open;
  wire [2*COORD_W-1:0] product_xy = refresh ? s2_word[29:10] : s1_word[29:10];
  wire signed [COORD_W-1:0] x = product_xy[2*COORD_W-1:COORD_W];
  wire signed [COORD_W-1:0] y = product_xy[COORD_W-1:0];

  logic product_clk;

  clock_gate u_product_gate (
    .clk,
    .enable(s2_load | refresh),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // stage 3 takes the difference, rounded down, against the margin
  wire signed [REACH_W-1:0] limit = signed'({{(REACH_W-MARGIN_W){1'b0}}, margin});

  if (HAS_LEFT) begin : g_left_edge
    wire signed [EDGE_W-1:0] ey = edge_left[2*EDGE_W-1:EDGE_W];
    wire signed [EDGE_W-1:0] ex = edge_left[EDGE_W-1:0];
    logic signed [PRODUCT_W-1:0] x_ey;
    logic signed [PRODUCT_W-1:0] y_ex;

    always_ff @(posedge product_clk) begin
      x_ey <= x * ey;
      y_ex <= y * ex;
    end

    // the fraction bits only carry into the distance
    // verilator lint_off UNUSEDSIGNAL
    wire signed [CROSS_W-1:0] difference = CROSS_W'(x_ey) - CROSS_W'(y_ex);
    // verilator lint_on UNUSEDSIGNAL
    wire signed [REACH_W-1:0] distance = difference[CROSS_W-1:EDGE_FRAC];

    assign left_near = (distance <= limit) & (distance >= -limit);
  end else begin : g_no_left_edge
    assign left_near = 1'b0;
  end

  if (HAS_RIGHT) begin : g_right_edge
    wire signed [EDGE_W-1:0] ey = edge_right[2*EDGE_W-1:EDGE_W];
    wire signed [EDGE_W-1:0] ex = edge_right[EDGE_W-1:0];
    logic signed [PRODUCT_W-1:0] x_ey;
    logic signed [PRODUCT_W-1:0] y_ex;

    always_ff @(posedge product_clk) begin
      x_ey <= x * ey;
      y_ex <= y * ex;
    end

    // verilator lint_off UNUSEDSIGNAL
    wire signed [CROSS_W-1:0] difference = CROSS_W'(x_ey) - CROSS_W'(y_ex);
    // verilator lint_on UNUSEDSIGNAL
    wire signed [REACH_W-1:0] distance = difference[CROSS_W-1:EDGE_FRAC];

    assign right_near = (distance <= limit) & (distance >= -limit);
  end else begin : g_no_right_edge
    assign right_near = 1'b0;
  end

  wire s2_last = s2_word[32];
  wire s2_copyable = ~s2_last & (s2_word[31:30] != 2'd0);
  wire s3_load = s2_valid & s3_free;

  logic        s3_valid;
  logic [32:0] s3_word;
  logic        s3_copy_left;
  logic        s3_copy_right;
  logic        s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (s3_free) begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk,
    .enable(s3_load),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_word <= s2_word;
    s3_copy_left <= s2_copyable & left_near;
    s3_copy_right <= s2_copyable & right_near;
  end

  // marker to the alignment, sent once it is held here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= s3_load & s2_last;
    end
  end

  logic mark_clk;

  clock_gate u_mark_gate (
    .clk,
    .enable(s3_load & s2_last),
    .test_enable(scan_en),
    .gated_clk(mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_number <= s2_word[15:0];
  end

  // release kind, held until the marker can move
  logic release_held;
  logic held_runon;
  logic held_drop;
  logic marker_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_held <= 1'b0;
    end else if (release_valid) begin
      release_held <= 1'b1;
    end else if (marker_go) begin
      release_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      held_runon <= release_runon;
      held_drop <= release_drop;
    end
  end

  // fork into the own queue and the copy queues
  logic own_room;
  logic left_room;
  logic right_room;

  wire s3_last = s3_word[32];
  wire copies_room = (left_room | ~HAS_LEFT) & (right_room | ~HAS_RIGHT);
  wire hit_go = s3_valid & ~s3_last & own_room & (left_room | ~s3_copy_left) & (right_room | ~s3_copy_right);
  wire pass_marker = marker_go & ~held_runon;
  wire own_push = hit_go | pass_marker;

  assign marker_go = s3_valid & s3_last & release_held & (held_runon | (own_room & copies_room));
  assign s3_free = ~s3_valid | hit_go | marker_go;

  // the marker data is not used downstream, so its bit 0 carries the drop flag
  wire [32:0] queue_word = {s3_last, s3_word[31:1], s3_last ? held_drop : s3_word[0]};

  skid_buffer #(.WIDTH(33)) u_own_queue (
    .clk,
    .rst_n,
    .scan_en,
    .in_data(queue_word),
    .in_valid(own_push),
    .in_ready(own_room),
    .out_data(own_data),
    .out_valid(own_valid),
    .out_ready(own_ready)
  );

  // copy queues: this sender register and the neighbor's receiver
  if (HAS_LEFT) begin : g_left
    wire push = (hit_go & s3_copy_left) | pass_marker;
    logic data_clk;

    assign left_room = left_ready | ~left_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_valid <= 1'b0;
      end else if (left_room) begin
        left_valid <= push;
      end
    end

    clock_gate u_data_gate (
      .clk,
      .enable(left_room & push),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      left_data <= queue_word;
    end
  end else begin : g_no_left
    assign left_room = 1'b0;
    assign left_valid = 1'b0;
    assign left_data = '0;
  end

  if (HAS_RIGHT) begin : g_right
    wire push = (hit_go & s3_copy_right) | pass_marker;
    logic data_clk;

    assign right_room = right_ready | ~right_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        right_valid <= 1'b0;
      end else if (right_room) begin
        right_valid <= push;
      end
    end

    clock_gate u_data_gate (
      .clk,
      .enable(right_room & push),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      right_data <= queue_word;
    end
  end else begin : g_no_right
    assign right_room = 1'b0;
    assign right_valid = 1'b0;
    assign right_data = '0;
  end

  // open event: a beat taken whose event is not yet released
  logic       partial;
  logic [1:0] markers_inside;

  wire in_take = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 1'b0;
      markers_inside <= '0;
    end else begin
      if (in_take) begin
        partial <= ~in_last;
      end
      markers_inside <= markers_inside + 2'(in_take & in_last) - 2'(marker_go);
    end
  end

  assign event_open = in_valid | partial | (markers_inside != 2'd0);

  // nothing can move: beats of the next event may wait behind a marker that the alignment holds
  wire moving = in_take | s2_load | s3_load | hit_go | marker_go;
  wire queues_empty = ~own_valid & ~left_valid & ~right_valid;

  assign idle = ~open & ~moving & ~mark_valid & queues_empty;

endmodule
