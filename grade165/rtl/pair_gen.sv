module pair_gen
#(
  parameter int LANES = roif_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             event_ready [2],
  input  logic [8:0]       middle_count [2],
  input  logic [8:0]       outer_count [2],
  input  logic [16:0]      pair_count [2],
  output logic             event_take,
  output logic             take_set,

  output logic             gen_valid,
  output logic             gen_null,
  output logic             gen_pair,
  output logic             gen_final,
  output logic             gen_pass_last,
  output logic             gen_set,
  output logic [LANES-1:0] gen_lane,
  output logic [7:0]       gen_inner,
  output logic [7:0]       gen_middle,
  output logic             pair_read,
  output logic             inner_read
);

  // the whole load pipeline moves together
  logic gen_clk;

  clock_gate u_gen_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(gen_clk)
  );

  // next event, taken in set order
  logic load_set;
  logic event_done;
  logic event_null;
  logic last_middle;
  logic [16:0] pairs_left;

  assign event_done = !gen_valid || gen_null || (gen_lane[LANES-1] && gen_pass_last);
  assign event_null = (pair_count[load_set] == '0) || (outer_count[load_set] == '0);
  assign event_take = advance && event_done && event_ready[load_set];
  assign take_set = load_set;
  assign last_middle = ({1'b0, gen_middle} + 9'd1 == middle_count[gen_set]);
  assign pair_read = advance && gen_valid && gen_pair;

  always_ff @(posedge gen_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_set <= 1'b0;
      gen_valid <= 1'b0;
      gen_null <= 1'b0;
      gen_pair <= 1'b0;
      gen_final <= 1'b0;
      gen_pass_last <= 1'b0;
      gen_set <= 1'b0;
      gen_lane <= LANES'(1);
    end else if (event_done) begin
      gen_valid <= event_ready[load_set];
      gen_lane <= LANES'(1);
      if (event_ready[load_set]) begin
        load_set <= !load_set;
        gen_set <= load_set;
        gen_null <= event_null;
        gen_pair <= !event_null;
        gen_final <= event_null || (pair_count[load_set] == 17'd1);
        gen_pass_last <= event_null || (pair_count[load_set] <= 17'(LANES));
      end
    end else begin
      gen_lane <= {gen_lane[LANES-2:0], gen_lane[LANES-1]};
      gen_pair <= (pairs_left != '0);
      gen_final <= (pairs_left == 17'd1);
      if (gen_lane[LANES-1]) begin
        gen_pass_last <= (pairs_left <= 17'(LANES));
      end
    end
  end

  // the inner bank is read only for a pair whose inner hit differs from the last one
  // read; in between its output holds that hit, since nothing writes a bank under search
  logic inner_fresh;

  assign inner_read = pair_read && inner_fresh;

  always_ff @(posedge gen_clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_fresh <= 1'b1;
    end else if (event_done || (pairs_left != '0 && last_middle)) begin
      inner_fresh <= 1'b1;
    end else if (pair_read) begin
      inner_fresh <= 1'b0;
    end
  end

  // pair walk, middle index fastest
  always_ff @(posedge gen_clk) begin
    if (event_done) begin
      gen_inner <= '0;
      gen_middle <= '0;
      pairs_left <= pair_count[load_set] - 17'd1;
    end else if (pairs_left != '0) begin
      pairs_left <= pairs_left - 17'd1;
      if (last_middle) begin
        gen_inner <= gen_inner + 8'd1;
        gen_middle <= '0;
      end else begin
        gen_middle <= gen_middle + 8'd1;
      end
    end
  end

endmodule
