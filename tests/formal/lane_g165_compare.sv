module lane_g165_compare (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        load_owned,
  input  logic        swap,
  input  logic [63:0] load_c1,
  input  logic [63:0] load_c2,
  input  logic [63:0] load_c3,
  input  logic [63:0] load_zp,
  input  logic [63:0] outer_x,
  input  logic [63:0] outer_y,
  input  logic [63:0] outer_z,
  input  logic [63:0] outer_r3t,
  input  logic [63:0] circle_tol,
  input  logic [63:0] z_tol,
  input  logic [63:0] shadow_c1,
  input  logic [63:0] shadow_c2,
  input  logic [63:0] shadow_c3,
  input  logic [63:0] shadow_zp,
  input  logic        shadow_owned,
  input  logic [63:0] active_c1,
  input  logic [63:0] active_c2,
  input  logic [63:0] active_c3,
  input  logic [63:0] active_zp,
  input  logic        active_owned,
  input  logic [63:0] part_xy,
  input  logic [63:0] part_r,
  input  logic        part_z_ok,
  input  logic        match,
  output logic        z_same,
  output logic        match_same,
  output logic        rest_same,
  output logic        z_ok_before,
  output logic        match_before
);

  // ports wider than a lane's take its low bits; bits that no lane drives are tied low
  logic [63:0] before_shadow_c1_d;
  logic [63:0] before_shadow_c2_d;
  logic [63:0] before_shadow_c3_d;
  logic [63:0] before_shadow_zp_d;
  logic        before_shadow_owned_d;
  logic [63:0] before_active_c1_d;
  logic [63:0] before_active_c2_d;
  logic [63:0] before_active_c3_d;
  logic [63:0] before_active_zp_d;
  logic        before_active_owned_d;
  logic [63:0] before_part_xy_d;
  logic [63:0] before_part_r_d;
  logic        before_part_z_ok_d;
  logic        before_match_d;
  logic [63:0] before_det;
  logic        before_det_z_ok;

  logic [63:0] after_shadow_c1_d;
  logic [63:0] after_shadow_c2_d;
  logic [63:0] after_shadow_c3_d;
  logic [63:0] after_shadow_zp_d;
  logic        after_shadow_owned_d;
  logic [63:0] after_active_c1_d;
  logic [63:0] after_active_c2_d;
  logic [63:0] after_active_c3_d;
  logic [63:0] after_active_zp_d;
  logic        after_active_owned_d;
  logic [63:0] after_part_xy_d;
  logic [63:0] after_part_r_d;
  logic        after_part_z_ok_d;
  logic        after_match_d;

  // release 1.3: the sum register made a wire, so that the compare stage reads the sum
  test_lane_r13 u_before (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .load_owned(load_owned),
    .swap(swap),
    .load_c1(load_c1),
    .load_c2(load_c2),
    .load_c3(load_c3),
    .load_zp(load_zp),
    .outer_x(outer_x),
    .outer_y(outer_y),
    .outer_z(outer_z),
    .outer_r3t(outer_r3t),
    .circle_tol(circle_tol),
    .z_tol(z_tol),
    .match(),
    .shadow_c1_q(shadow_c1),
    .shadow_c1_d(before_shadow_c1_d),
    .shadow_c1_c(),
    .shadow_c2_q(shadow_c2),
    .shadow_c2_d(before_shadow_c2_d),
    .shadow_c2_c(),
    .shadow_c3_q(shadow_c3),
    .shadow_c3_d(before_shadow_c3_d),
    .shadow_c3_c(),
    .shadow_zp_q(shadow_zp),
    .shadow_zp_d(before_shadow_zp_d),
    .shadow_zp_c(),
    .shadow_owned_q(shadow_owned),
    .shadow_owned_d(before_shadow_owned_d),
    .shadow_owned_c(),
    .active_c1_q(active_c1),
    .active_c1_d(before_active_c1_d),
    .active_c1_c(),
    .active_c2_q(active_c2),
    .active_c2_d(before_active_c2_d),
    .active_c2_c(),
    .active_c3_q(active_c3),
    .active_c3_d(before_active_c3_d),
    .active_c3_c(),
    .active_zp_q(active_zp),
    .active_zp_d(before_active_zp_d),
    .active_zp_c(),
    .active_owned_q(active_owned),
    .active_owned_d(before_active_owned_d),
    .active_owned_c(),
    .part_xy_q(part_xy),
    .part_xy_d(before_part_xy_d),
    .part_xy_c(),
    .part_r_q(part_r),
    .part_r_d(before_part_r_d),
    .part_r_c(),
    .part_z_ok_q(part_z_ok),
    .part_z_ok_d(before_part_z_ok_d),
    .part_z_ok_c(),
    .match_q(match),
    .match_d(before_match_d),
    .match_c(),
    .det_q(before_det),
    .det_d(before_det),
    .det_c(),
    .det_z_ok_q(before_det_z_ok),
    .det_z_ok_d(before_det_z_ok),
    .det_z_ok_c()
  );

  // release 1.4
  test_lane_r14 u_after (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .load_owned(load_owned),
    .swap(swap),
    .load_c1(load_c1),
    .load_c2(load_c2),
    .load_c3(load_c3),
    .load_zp(load_zp),
    .outer_x(outer_x),
    .outer_y(outer_y),
    .outer_z(outer_z),
    .outer_r3t(outer_r3t),
    .circle_tol(circle_tol),
    .z_tol(z_tol),
    .match(),
    .shadow_c1_q(shadow_c1),
    .shadow_c1_d(after_shadow_c1_d),
    .shadow_c1_c(),
    .shadow_c2_q(shadow_c2),
    .shadow_c2_d(after_shadow_c2_d),
    .shadow_c2_c(),
    .shadow_c3_q(shadow_c3),
    .shadow_c3_d(after_shadow_c3_d),
    .shadow_c3_c(),
    .shadow_zp_q(shadow_zp),
    .shadow_zp_d(after_shadow_zp_d),
    .shadow_zp_c(),
    .shadow_owned_q(shadow_owned),
    .shadow_owned_d(after_shadow_owned_d),
    .shadow_owned_c(),
    .active_c1_q(active_c1),
    .active_c1_d(after_active_c1_d),
    .active_c1_c(),
    .active_c2_q(active_c2),
    .active_c2_d(after_active_c2_d),
    .active_c2_c(),
    .active_c3_q(active_c3),
    .active_c3_d(after_active_c3_d),
    .active_c3_c(),
    .active_zp_q(active_zp),
    .active_zp_d(after_active_zp_d),
    .active_zp_c(),
    .active_owned_q(active_owned),
    .active_owned_d(after_active_owned_d),
    .active_owned_c(),
    .part_xy_q(part_xy),
    .part_xy_d(after_part_xy_d),
    .part_xy_c(),
    .part_r_q(part_r),
    .part_r_d(after_part_r_d),
    .part_r_c(),
    .part_z_ok_q(part_z_ok),
    .part_z_ok_d(after_part_z_ok_d),
    .part_z_ok_c(),
    .match_q(match),
    .match_d(after_match_d),
    .match_c()
  );

  assign z_same = before_part_z_ok_d == after_part_z_ok_d;
  assign match_same = before_match_d == after_match_d;
  assign rest_same = {
    before_shadow_c1_d,
    before_shadow_c2_d,
    before_shadow_c3_d,
    before_shadow_zp_d,
    before_shadow_owned_d,
    before_active_c1_d,
    before_active_c2_d,
    before_active_c3_d,
    before_active_zp_d,
    before_active_owned_d,
    before_part_xy_d,
    before_part_r_d
  } == {
    after_shadow_c1_d,
    after_shadow_c2_d,
    after_shadow_c3_d,
    after_shadow_zp_d,
    after_shadow_owned_d,
    after_active_c1_d,
    after_active_c2_d,
    after_active_c3_d,
    after_active_zp_d,
    after_active_owned_d,
    after_part_xy_d,
    after_part_r_d
  };

  // for the checks that neither function is a constant
  assign z_ok_before = before_part_z_ok_d;
  assign match_before = before_match_d;

endmodule
