module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // plain two-stage synchronizer, so the reset both asserts and releases on a clock edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test mode holds the logic out of reset for scan
  assign rst_out_n = stage2 | test_mode;

endmodule
