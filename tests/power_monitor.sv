module power_monitor (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] addr,
  input logic       capture
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned idle_write = 0;
  longint unsigned idle_read = 0;
  longint unsigned repeated = 0;
  longint unsigned captured = 0;
  longint unsigned extra_captures = 0;
  longint unsigned pending = 0;
  bit              last_valid = 0;
  logic [7:0]      last_addr;

  // the macro's output holds the last read's word until the next read, so a read of the
  // address read last, with no write since, returns the word already at the output
  always @(posedge clk) begin
    cycles++;
    if (enable && write) begin
      writes++;
      last_valid = 0;
    end else if (enable) begin
      reads++;
      if (last_valid && addr == last_addr) begin
        repeated++;
      end
      last_valid = 1;
      last_addr = addr;
      pending++;
    end else if (write) begin
      idle_write++;
    end else begin
      idle_read++;
    end

    // each capture takes the oldest read still waiting
    if (capture) begin
      if (pending > 0) begin
        pending--;
        captured++;
      end else begin
        extra_captures++;
      end
    end
  end

  // reads still waiting at the end are the ones never captured, apart from the last few
  // in flight, which the line gives apart
  final begin
    $display("POWER_SRAM %m cycles %0d reads %0d writes %0d idle_write %0d idle_read %0d repeated %0d uncaptured %0d pending %0d",
      cycles, reads, writes, idle_write, idle_read, repeated, reads - captured - pending_in_flight(), pending_in_flight());
    if (extra_captures > 0) begin
      $display("POWER_SRAM_EXTRA %m %0d captures without a read waiting", extra_captures);
    end
  end

  function automatic longint unsigned pending_in_flight();
    return (pending > 3) ? 3 : pending;
  endfunction

endmodule

// consumers of the read data: the coefficient pipeline takes a pair's inner and middle
// words when the pair leaves its read stage, the broadcast takes an outer word into the
// lane copies, and a ROI bank pushes every read into its prefetch buffer two cycles on
`define POWER_PAIR_READ(engine, bank_set) \
  (roif_tb.dut.engine.u_pair_coeff.advance && roif_tb.dut.engine.u_pair_coeff.valid[1] \
   && roif_tb.dut.engine.u_pair_coeff.pair[1] && roif_tb.dut.engine.u_pair_coeff.set[1] == 1'(bank_set))
`define POWER_OUTER_READ(engine, bank_set) \
  (roif_tb.dut.engine.u_bcast.read_test && roif_tb.dut.engine.u_bcast.read_set == 1'(bank_set))

`define POWER_ENGINE(engine) \
  bind roif_tb.dut.engine.u_banks.g_set[0].g_bank[0].u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, \
    .capture(`POWER_PAIR_READ(engine, 0))); \
  bind roif_tb.dut.engine.u_banks.g_set[0].g_bank[1].u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, \
    .capture(`POWER_PAIR_READ(engine, 0))); \
  bind roif_tb.dut.engine.u_banks.g_set[0].g_bank[2].u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, \
    .capture(`POWER_OUTER_READ(engine, 0))); \
  bind roif_tb.dut.engine.u_banks.g_set[1].g_bank[0].u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, \
    .capture(`POWER_PAIR_READ(engine, 1))); \
  bind roif_tb.dut.engine.u_banks.g_set[1].g_bank[1].u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, \
    .capture(`POWER_PAIR_READ(engine, 1))); \
  bind roif_tb.dut.engine.u_banks.g_set[1].g_bank[2].u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, \
    .capture(`POWER_OUTER_READ(engine, 1)));

`POWER_ENGINE(u_engine0)
`POWER_ENGINE(u_engine1)
`POWER_ENGINE(u_engine2)
`POWER_ENGINE(u_engine3)

bind roif_tb.dut.u_bank0.u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, .capture(roif_tb.dut.u_bank0.read_d2));
bind roif_tb.dut.u_bank1.u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, .capture(roif_tb.dut.u_bank1.read_d2));
bind roif_tb.dut.u_bank2.u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, .capture(roif_tb.dut.u_bank2.read_d2));
bind roif_tb.dut.u_bank3.u_sram power_monitor u_power_monitor (.clk, .enable, .write, .addr, .capture(roif_tb.dut.u_bank3.read_d2));
