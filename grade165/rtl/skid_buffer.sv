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

  logic [WIDTH-1:0] entry [2];
  logic             head;
  logic [1:0]       count;

  wire take = in_valid & in_ready;
  wire give = out_valid & out_ready;
  wire [1:0] count_next = count + {1'b0, take} - {1'b0, give};

  assign out_valid = (count != 2'd0);
  assign out_data = entry[head];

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

  // the entries are clocked only when one of them is written
  logic entry_clk;

  clock_gate u_gate (
    .clk,
    .enable(~rst_n | take),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (take) begin
      entry[head ^ count[0]] <= in_data;
    end
  end

endmodule
