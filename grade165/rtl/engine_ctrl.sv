module engine_ctrl
  import roif_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pass_open,
  input  logic       null_open,
  input  logic       ready_mark,
  input  logic       pass_loaded,
  input  logic       open_pass_last,
  input  logic       open_set,
  input  logic       access_swap,
  output logic       open_ok,
  output logic       null_ok,
  output logic [1:0] load_slot,

  input  logic       slot_release,
  input  logic       credit_ok,
  input  logic [8:0] outer_count [2],
  input  logic       event_overflow [2],

  output logic       issue_valid,
  output logic       issue_test,
  output logic       issue_swap,
  output logic       issue_pass_end,
  output logic       issue_event_end,
  output logic       issue_overflow,
  output logic [1:0] issue_slot,
  output logic       issue_set,
  output logic [7:0] outer_addr,
  output logic       free_outer,

  input  logic       fill_pending,
  input  logic       event_ready [2],
  input  logic       load_busy,
  input  logic       arb_empty,
  output logic       idle
);

  // pass slots, taken and freed in pass order
  logic [2:0] slots_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= '0;
      load_slot <= '0;
    end else begin
      slots_used <= slots_used + {2'd0, pass_open} - {2'd0, slot_release};
      if (pass_loaded) begin
        load_slot <= (load_slot == 2'(PASS_SLOTS - 1)) ? 2'd0 : load_slot + 2'd1;
      end
    end
  end

  // next pass, loaded into the shadow registers or an empty event
  logic       next_valid;
  logic       next_ready;
  logic       next_null;
  logic       next_last;
  logic       next_set;
  logic [1:0] next_slot;
  logic       start;

  // the shadow registers are free from the edge at which the lanes swap
  assign open_ok = !next_valid && !access_swap && (slots_used != 3'(PASS_SLOTS));
  assign null_ok = !next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_null <= 1'b0;
      next_last <= 1'b0;
      next_set <= 1'b0;
      next_slot <= '0;
    end else begin
      if (start) begin
        next_valid <= 1'b0;
        next_ready <= 1'b0;
      end else begin
        if (pass_open || null_open) begin
          next_valid <= 1'b1;
          next_null <= null_open;
          next_last <= open_pass_last;
          next_set <= open_set;
          next_slot <= load_slot;
        end
        if (ready_mark || null_open) begin
          next_ready <= 1'b1;
        end
      end
    end
  end

  // pass in progress
  logic       run;
  logic       run_last;
  logic       run_set;
  logic [1:0] run_slot;
  logic [7:0] index;
  logic       final_hit;

  assign start = !run && next_valid && next_ready && credit_ok;
  assign issue_valid = (run && credit_ok) || start;
  assign issue_test = issue_valid && !(start && next_null);
  assign issue_swap = start && !next_null;
  assign issue_set = run ? run_set : next_set;
  assign issue_slot = run ? run_slot : next_slot;
  assign final_hit = ({1'b0, index} + 9'd1 == outer_count[issue_set]);
  assign issue_pass_end = issue_test && final_hit;
  assign issue_event_end = (issue_pass_end && (run ? run_last : next_last)) || (start && next_null);
  assign issue_overflow = event_overflow[issue_set];
  assign outer_addr = index;

  // the outer bank is free once the event's last hit is read
  assign free_outer = issue_event_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_last <= 1'b0;
      run_set <= 1'b0;
      run_slot <= '0;
      index <= '0;
    end else begin
      if (start) begin
        run_last <= next_last;
        run_set <= next_set;
        run_slot <= next_slot;
      end
      if (issue_test) begin
        run <= !final_hit;
        index <= final_hit ? 8'd0 : index + 8'd1;
      end
    end
  end

  // nothing waits for a search and nothing is left to send
  assign idle = !fill_pending && !event_ready[0] && !event_ready[1] && !load_busy && !next_valid && !run && arb_empty;

endmodule
