module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] entry_low;
  logic [WIDTH-1:0] entry_high;
  logic             head;
  logic [1:0]       count;

  wire take = in_valid & in_ready;
  wire give = out_valid & out_ready;
  wire [1:0] count_next = count + {1'b0, take} - {1'b0, give};

  assign out_valid = (count != 2'd0);
  assign out_data = head ? entry_high : entry_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (give) begin
        head <= ~head;
      end
      // ready is registered, so it looks at the fill after this cycle
      in_ready <= (count_next != 2'd2);
    end
  end

  // each entry has a gate of its own, opened by its own write, so that the write select
  // reaches the gates alone and an entry takes the input as it comes, without a select
  // from a valid input in front of it
  wire write_high = take & (head ^ count[0]);
  wire write_low = take & ~(head ^ count[0]);

  logic low_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk,
    .enable(write_low),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk,
    .enable(write_high),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    entry_low <= in_data;
  end

  always_ff @(posedge high_clk) begin
    entry_high <= in_data;
  end

endmodule
