module roi_bank
  import roif_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [TRIP_W-1:0] trip_data,
  input  logic          trip_last,
  input  logic          trip_valid,
  output logic          trip_ready,

  output logic [TRIP_W:0] head_data,
  output logic          head_valid,
  input  logic          head_pop,

  output logic          end_taken,
  output logic          idle
);

  localparam int RECORD_W = TRIP_W + 1;
  localparam int PREFETCH = 4;

  // engine records through a receiver
  logic [RECORD_W-1:0] record;
  logic                record_valid;
  logic                record_take;

  skid_buffer #(.WIDTH(RECORD_W)) u_trip (
    .clk,
    .rst_n,
    .scan_en,
    .in_data({trip_last, trip_data}),
    .in_valid(trip_valid),
    .in_ready(trip_ready),
    .out_data(record),
    .out_valid(record_valid),
    .out_ready(record_take)
  );

  assign end_taken = trip_valid & trip_ready & trip_last;

  // occupancy
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [8:0]  stored;
  logic        read_d1;
  logic        read_d2;
  logic [2:0]  prefetch_count;

  wire [2:0] in_flight = 3'(read_d1) + 3'(read_d2);
  wire [2:0] reserved = prefetch_count + in_flight;
  wire sram_empty = (stored == 9'd0);
  wire sram_full = (stored == 9'd256);
  wire prefetch_room = (reserved != 3'(PREFETCH));

  // reads first; a record skips the SRAM when nothing older is in it or on its way out of it
  wire do_read = ~sram_empty & prefetch_room;
  wire bypass = record_valid & sram_empty & (in_flight == 3'd0) & (prefetch_count != 3'(PREFETCH));
  wire do_write = record_valid & ~do_read & ~bypass & ~sram_full & (~sram_empty | ~prefetch_room);

  assign record_take = bypass | do_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      if (do_write) begin
        write_addr <= write_addr + 8'd1;
      end
      if (do_read) begin
        read_addr <= read_addr + 8'd1;
      end
      stored <= stored + 9'(do_write) - 9'(do_read);
      read_d1 <= do_read;
      read_d2 <= read_d1;
    end
  end

  // record store; bit 31 of the stored word is always zero
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] sram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  sram_256x32 u_sram (
    .clk,
    .enable(do_read | do_write),
    .write(do_write),
    .addr(do_write ? write_addr : read_addr),
    .wdata({1'b0, record}),
    .rdata(sram_rdata)
  );

  // the read takes most of the period, so its data goes straight into this register
  logic [RECORD_W-1:0] sram_out;

  // the macro's output changes only after a read, so this register is clocked only in the
  // cycle after one
  logic out_clk;

  clock_gate u_out_gate (
    .clk,
    .enable(~rst_n | read_d1),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    sram_out <= sram_rdata[RECORD_W-1:0];
  end

  // prefetch buffer
  logic [RECORD_W-1:0] prefetch [PREFETCH];
  logic [1:0]          prefetch_head;
  logic [1:0]          prefetch_tail;

  wire prefetch_push = read_d2 | bypass;
  wire [RECORD_W-1:0] prefetch_in = read_d2 ? sram_out : record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (head_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(head_pop);
    end
  end

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic entry_clk;
    logic [RECORD_W-1:0] value;

    clock_gate u_gate (
      .clk,
      .enable(prefetch_push & (prefetch_tail == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= prefetch_in;
    end

    assign prefetch[i] = value;
  end

  assign head_valid = (prefetch_count != 3'd0);
  assign head_data = prefetch[prefetch_head];

  assign idle = ~record_valid & sram_empty & (in_flight == 3'd0) & ~head_valid;

endmodule
