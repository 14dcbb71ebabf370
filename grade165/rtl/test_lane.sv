module test_lane
  import roif_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load,
  input  logic signed [COEF_W-1:0]   load_c1,
  input  logic signed [COEF_W-1:0]   load_c2,
  input  logic signed [COEF_W-1:0]   load_c3,
  input  logic signed [ZPRED_W-1:0]  load_zp,
  input  logic                       load_owned,
  input  logic                       swap,
  input  logic signed [COORD_W-1:0]  outer_x,
  input  logic signed [COORD_W-1:0]  outer_y,
  input  logic signed [COORD_W-1:0]  outer_z,
  input  logic        [RSQ_T_W-1:0]  outer_r3t,
  input  logic [CIRCLE_TOL_W-1:0]    circle_tol,
  input  logic [Z_TOL_W-1:0]         z_tol,
  output logic                       match
);

  // r3t is unsigned, so its product takes one bit more than two signed words
  localparam int R_FULL_W = RSQ_T_W + COEF_W + 1;
  localparam int PART_W = R_FULL_W - R3C3_SHIFT;
  localparam int Z_DIFF_W = ZPRED_W + 1;

  // pair registers
  logic shadow_clk;
  logic active_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  clock_gate u_active_gate (
    .clk(clk),
    .enable(swap),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  logic signed [COEF_W-1:0]  shadow_c1;
  logic signed [COEF_W-1:0]  shadow_c2;
  logic signed [COEF_W-1:0]  shadow_c3;
  logic signed [ZPRED_W-1:0] shadow_zp;
  logic                      shadow_owned;

  always_ff @(posedge shadow_clk) begin
    shadow_c1 <= load_c1;
    shadow_c2 <= load_c2;
    shadow_c3 <= load_c3;
    shadow_zp <= load_zp;
    shadow_owned <= load_owned;
  end

  logic signed [COEF_W-1:0]  active_c1;
  logic signed [COEF_W-1:0]  active_c2;
  logic signed [COEF_W-1:0]  active_c3;
  logic signed [ZPRED_W-1:0] active_zp;
  logic                      active_owned;

  always_ff @(posedge active_clk) begin
    active_c1 <= shadow_c1;
    active_c2 <= shadow_c2;
    active_c3 <= shadow_c3;
    active_zp <= shadow_zp;
    active_owned <= shadow_owned;
  end

  // z line
  // abs(outer_z - active_zp) <= z_tol as two signs side by side, as the circle compare below
  localparam int Z_BOUND_W = Z_DIFF_W + 2;

  logic signed [Z_BOUND_W-1:0] z_above;
  logic signed [Z_BOUND_W-1:0] z_below;

  assign z_above = Z_BOUND_W'($signed({1'b0, z_tol})) - Z_BOUND_W'(outer_z) + Z_BOUND_W'(active_zp);
  assign z_below = Z_BOUND_W'($signed({1'b0, z_tol})) + Z_BOUND_W'(outer_z) - Z_BOUND_W'(active_zp);

  // products
  logic signed [RSQ_T_W:0]     r3t_signed;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [R_FULL_W-1:0]  r_full;
  // verilator lint_on UNUSEDSIGNAL

  assign r3t_signed = $signed({1'b0, outer_r3t});
  assign r_full = r3t_signed * active_c3;

  logic signed [PART_W-1:0] part_xy;
  logic signed [PART_W-1:0] part_r;
  logic                     part_z_ok;

  always_ff @(posedge clk) begin
    part_xy <= outer_x * active_c1 + outer_y * active_c2;
    part_r <= r_full[R_FULL_W-1:R3C3_SHIFT];
    part_z_ok <= active_owned && !z_above[Z_BOUND_W-1] && !z_below[Z_BOUND_W-1];
  end

  // sum and circle compare
  // abs(part_xy + part_r) <= circle_tol as two signs taken side by side, so that neither
  // the sum nor its negation is carried out ahead of a compare
  localparam int BOUND_W = DIST_W + 2;

  logic signed [BOUND_W-1:0] above;
  logic signed [BOUND_W-1:0] below;

  assign above = BOUND_W'($signed({1'b0, circle_tol})) - BOUND_W'(part_xy) - BOUND_W'(part_r);
  assign below = BOUND_W'($signed({1'b0, circle_tol})) + BOUND_W'(part_xy) + BOUND_W'(part_r);

  always_ff @(posedge clk) begin
    match <= part_z_ok && !above[BOUND_W-1] && !below[BOUND_W-1];
  end

endmodule
