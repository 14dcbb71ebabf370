module match_arb
  import roif_pkg::COORD_W, roif_pkg::PASS_SLOTS, roif_pkg::TRIP_W, roif_pkg::COUNT_W;
#(
  parameter int LANES = roif_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    issue_valid,
  output logic                    credit_ok,

  input  logic                    match_valid,
  input  logic                    match_test,
  input  logic                    match_pass_end,
  input  logic                    match_event_end,
  input  logic                    match_overflow,
  input  logic [1:0]              match_slot,
  input  logic [LANES-1:0]        lane_match,

  input  logic                    table_write,
  input  logic [1:0]              table_slot,
  input  logic [LANES-1:0]        table_lane,
  input  logic [3*COORD_W-1:0]    table_hit,

  output logic                    slot_release,
  output logic                    empty,

  output logic [TRIP_W-1:0]       trip_data,
  output logic                    trip_last,
  output logic                    trip_valid,
  input  logic                    trip_ready
);

  // one entry for each broadcast cycle still in the lanes, plus room to drain
  localparam int DEPTH = 8;
  localparam int POINTER_W = 3;
  localparam int ENTRY_W = LANES + 5;

  // pass table: the inner hit of every lane of a pass
  logic [3*COORD_W-1:0] pass_hit [PASS_SLOTS][LANES];

  for (genvar slot = 0; slot < PASS_SLOTS; slot++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(table_write && table_slot == 2'(slot) && table_lane[lane]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [3*COORD_W-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= table_hit;
      end

      assign pass_hit[slot][lane] = stored;
    end
  end

  // entries that carry a record, free a slot or end an event
  logic [LANES-1:0] found;
  logic             push;
  logic             drop;
  logic             pop;

  assign found = lane_match & {LANES{match_test}};
  assign push = match_valid && ((found != '0) || match_pass_end || match_event_end);
  assign drop = match_valid && !push;

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   entries;
  logic [POINTER_W:0]   reserved;
  logic [POINTER_W:0]   reserved_next;

  for (genvar place = 0; place < DEPTH; place++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(place)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {found, match_slot, match_pass_end, match_event_end, match_overflow};
    end

    assign entry[place] = stored;
  end

  // every broadcast cycle holds an entry from its issue until it is dropped or read
  assign reserved_next = reserved + {{POINTER_W{1'b0}}, issue_valid} - {{POINTER_W{1'b0}}, drop} - {{POINTER_W{1'b0}}, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      reserved <= '0;
      credit_ok <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      entries <= entries + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
      reserved <= reserved_next;
      credit_ok <= (reserved_next < (POINTER_W+1)'(DEPTH));
    end
  end

  // head entry, one record per cycle
  logic [LANES-1:0] head_found;
  logic [1:0]       head_slot;
  logic             head_pass_end;
  logic             head_event_end;
  logic             head_overflow;
  logic             head_valid;
  logic [LANES-1:0] cleared;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] lowest;
  logic             has_match;
  logic             want_end;
  logic             fire;
  logic             out_ready;

  assign {head_found, head_slot, head_pass_end, head_event_end, head_overflow} = entry[read_pointer];
  assign head_valid = (entries != '0);
  assign pending = head_found & ~cleared;
  assign lowest = pending & (~pending + 1'b1);
  assign has_match = head_valid && (pending != '0);
  assign want_end = head_valid && !has_match && head_event_end;
  assign fire = (has_match || want_end) && out_ready;

  // an entry leaves with its last record, or at once if it has none
  assign pop = head_valid && (has_match ? (fire && (pending == lowest) && !head_event_end) : (!head_event_end || fire));
  assign slot_release = pop && head_pass_end;

  logic [COUNT_W-1:0] triplets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= '0;
      triplets <= '0;
    end else begin
      if (pop) begin
        cleared <= '0;
      end else if (fire && has_match) begin
        cleared <= cleared | lowest;
      end
      if (fire && want_end) begin
        triplets <= '0;
      end else if (fire && has_match && (triplets != '1)) begin
        triplets <= triplets + 1'b1;
      end
    end
  end

  // record
  logic [3*COORD_W-1:0] found_hit;
  logic [TRIP_W-1:0]    record;

  always_comb begin
    found_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      found_hit = found_hit | (pass_hit[head_slot][lane] & {3*COORD_W{lowest[lane]}});
    end
  end

  assign record = has_match ? found_hit : {head_overflow, {(TRIP_W-COUNT_W-1){1'b0}}, triplets};

  // output register, loaded by trip_ready, with one spare record behind it
  logic              spare_valid;
  logic [TRIP_W-1:0] spare_data;
  logic              spare_last;

  assign out_ready = !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip_valid <= 1'b0;
      trip_last <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (trip_ready) begin
        trip_valid <= spare_valid || fire;
        trip_last <= spare_valid ? spare_last : want_end;
        spare_valid <= 1'b0;
      end else if (fire) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trip_ready) begin
      trip_data <= spare_valid ? spare_data : record;
    end
  end

  // written on every record, so that trip_ready reaches only the output register
  logic spare_clk;

  clock_gate u_spare_gate (
    .clk,
    .enable(~rst_n | fire),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (fire) begin
      spare_data <= record;
      spare_last <= want_end;
    end
  end

  assign empty = (reserved == '0) && !trip_valid && !spare_valid;

endmodule
