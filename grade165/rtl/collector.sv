module collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] chain_data,
  input  logic        chain_token,
  input  logic        chain_valid,
  output logic        chain_ready,

  input  logic [31:0] frame_number,
  input  logic        frame_valid,
  output logic        frame_ready,

  output logic [31:0] roi_data,
  output logic        roi_valid,
  output logic        roi_last,
  input  logic        roi_ready,
  input  logic [roif_pkg::LIMIT_W-1:0] limit,

  output logic        frame_sent,
  output logic        triplet_sent,
  output logic        record_discarded,
  output logic        idle
);

  localparam int FRAMES = 8;

  // triplet records of the frame taken from the chain so far, and whether the limit cut it.
  // a record past the limit is taken and dropped as it arrives, whatever the receiver holds,
  // and the frame's token takes the flag and the limit as its count as it enters
  logic [roif_pkg::LIMIT_W-1:0] kept;
  logic truncated;
  logic receiver_ready;

  // limit is the clk_core copy that RUN loads with the other fields, carried east by the
  // strip registers. the block is drained when RUN is taken, so no record meets the copy
  // before it arrives
  wire limited = (limit != '0);
  wire at_limit = limited & (kept == limit);
  wire chain_drop = chain_valid & ~chain_token & at_limit;
  wire chain_enter = chain_valid & ~chain_drop & receiver_ready;

  assign chain_ready = receiver_ready | chain_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
      truncated <= 1'b0;
    end else if (chain_enter & chain_token) begin
      kept <= '0;
      truncated <= 1'b0;
    end else if (chain_drop) begin
      truncated <= 1'b1;
    end else if (chain_enter & limited) begin
      kept <= kept + 1'b1;
    end
  end

  wire [31:0] chain_entry = chain_token
    ? {chain_data[31:28], truncated, chain_data[26:20], truncated ? roif_pkg::COUNT_W'(limit) : chain_data[19:0]}
    : chain_data;

  // records of all engines, each event closed by its token
  logic [31:0] body_data;
  logic        body_token;
  logic        body_valid;
  logic        body_pop;

  skid_buffer #(.WIDTH(33)) u_chain (
    .clk,
    .rst_n,
    .scan_en,
    .in_data({chain_token, chain_entry}),
    .in_valid(chain_valid & ~chain_drop),
    .in_ready(receiver_ready),
    .out_data({body_token, body_data}),
    .out_valid(body_valid),
    .out_ready(body_pop)
  );

  // trigger numbers of kept events
  logic [31:0] frame_queue [FRAMES];
  logic [2:0]  frame_head;
  logic [2:0]  frame_tail;
  logic [3:0]  frame_count;
  logic        frame_pop;

  wire frame_push = frame_valid & frame_ready;
  wire [3:0] frame_count_next = frame_count + 4'(frame_push) - 4'(frame_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_head <= '0;
      frame_tail <= '0;
      frame_count <= '0;
      frame_ready <= 1'b0;
    end else begin
      if (frame_push) begin
        frame_tail <= frame_tail + 3'd1;
      end
      if (frame_pop) begin
        frame_head <= frame_head + 3'd1;
      end
      frame_count <= frame_count_next;
      frame_ready <= (frame_count_next != 4'(FRAMES));
    end
  end

  for (genvar i = 0; i < FRAMES; i++) begin : g_frame
    logic entry_clk;

    clock_gate u_gate (
      .clk,
      .enable(frame_push & (frame_tail == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      value <= frame_number;
    end

    assign frame_queue[i] = value;
  end

  // trigger record, body, trailer
  logic header_next;
  logic roi_triplet;

  wire load = roi_ready | ~roi_valid;
  wire frame_waiting = (frame_count != 4'd0);
  wire send_trigger = header_next & frame_waiting;
  wire send_record = ~header_next & body_valid & ~body_token;
  wire send_trailer = ~header_next & body_valid & body_token;

  assign frame_pop = load & send_trigger;
  assign body_pop = load & ~header_next & body_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_next <= 1'b1;
      roi_valid <= 1'b0;
      roi_last <= 1'b0;
      roi_triplet <= 1'b0;
    end else if (load) begin
      if (send_trigger) begin
        header_next <= 1'b0;
      end else if (send_trailer) begin
        header_next <= 1'b1;
      end
      roi_valid <= send_trigger | send_record | send_trailer;
      roi_last <= send_trailer;
      roi_triplet <= send_record;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk,
    .enable(load & (send_trigger | send_record | send_trailer)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    roi_data <= header_next ? frame_queue[frame_head] : body_data;
  end

  assign frame_sent = roi_valid & roi_ready & roi_last;
  assign triplet_sent = roi_valid & roi_ready & roi_triplet;
  assign record_discarded = chain_drop;

  assign idle = ~roi_valid & ~body_valid & ~frame_waiting & header_next;

endmodule
