module trig_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,

  input  logic [31:0] trig_number,
  input  logic        trig_valid,
  output logic        trig_ready,

  output logic [31:0] head_number,
  output logic        head_valid,
  input  logic        head_pop,

  output logic        idle
);

  // the receiver, the store and the head register hold 16 numbers together
  localparam int DEPTH = 13;

  logic [31:0] in_number;
  logic        in_valid;
  logic        in_take;
  logic        pin_ready;

  skid_buffer #(.WIDTH(32)) u_pin (
    .clk,
    .rst_n,
    .scan_en,
    .in_data(trig_number),
    .in_valid(trig_valid & open),
    .in_ready(pin_ready),
    .out_data(in_number),
    .out_valid(in_valid),
    .out_ready(in_take)
  );

  assign trig_ready = pin_ready & open;

  // store
  logic [31:0] store [DEPTH];
  logic [3:0]  store_head;
  logic [3:0]  store_tail;
  logic [3:0]  store_count;

  wire head_load = ~head_valid | head_pop;
  wire store_empty = (store_count == 4'd0);
  wire store_full = (store_count == 4'(DEPTH));
  wire from_store = head_load & ~store_empty;
  wire bypass = head_load & store_empty & in_valid;
  wire push = in_valid & ~bypass & ~store_full;

  assign in_take = bypass | push;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(DEPTH - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
    end else begin
      if (push) begin
        store_tail <= next_slot(store_tail);
      end
      if (from_store) begin
        store_head <= next_slot(store_head);
      end
      store_count <= store_count + 4'(push) - 4'(from_store);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk,
      .enable(push & (store_tail == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_number;
    end

    assign store[i] = value;
  end

  // head register, so that the alignment compares against a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~store_empty | in_valid;
    end
  end

  logic [31:0] store_out;

  always_comb begin
    store_out = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (store_head == 4'(i)) begin
        store_out = store[i];
      end
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk,
    .enable(from_store | bypass),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_number <= from_store ? store_out : in_number;
  end

  assign idle = ~open & ~(in_valid & ~store_full) & ~(~head_valid & ~store_empty);

endmodule
