module match_queue #(
  parameter int LANES = 5,
  parameter int DEPTH = 8,
  parameter int POINTER_W = 3,
  parameter int SLOTS = 3
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 issue_valid,
  input logic                 match_valid,
  input logic                 match_test,
  input logic [1:0]           match_slot,
  input logic                 match_pass_end,
  input logic                 push,
  input logic                 drop,
  input logic                 pop,
  input logic [POINTER_W-1:0] read_pointer,
  input logic [POINTER_W:0]   entries,
  input logic [POINTER_W:0]   reserved,
  input logic [LANES+4:0]     entry [DEPTH],
  input logic                 head_valid,
  input logic                 head_pass_end,
  input logic [1:0]           head_slot,
  input logic                 table_write,
  input logic [1:0]           table_slot,
  input logic                 slot_release
);

  // lines printed of each kind; every violation is counted
  localparam int REPORTED = 5;

  longint cycle = 0;
  longint pushes = 0;
  longint pops = 0;
  longint slot_writes = 0;
  longint violations = 0;
  int     most_entries = 0;
  bit     reset_seen = 0;

  // own counts of the queue, from its strobes since reset
  int own_entries = 0;
  int own_reserved = 0;

  // a slot is held from the first test of its pass at the queue's input until its release
  bit held [4];
  bit held_next [4];

  int printed [string];

  function automatic void violation(string kind, string text);
    violations++;
    if (!printed.exists(kind)) begin
      printed[kind] = 0;
    end
    if (printed[kind] < REPORTED) begin
      printed[kind]++;
      $display("match queue assertion in %m at cycle %0d: %s: %s", cycle, kind, text);
      $error("match queue assertion");
    end
  endfunction

  // entry fields as match_arb packs them: found, slot, pass end, event end, overflow
  function automatic logic [1:0] slot_of(logic [LANES+4:0] stored);
    return stored[4:3];
  endfunction

  function automatic bit refers(logic [LANES+4:0] stored);
    return stored[LANES+4:5] != '0 || stored[2] === 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // the strobes are taken at the falling edge, where they hold what the next rising edge
  // samples, and the counts and entries hold what the last one stored
  always @(negedge clk) begin
    bit full;
    bit empty;
    int live;
    if (rst_n !== 1'b1) begin
      reset_seen = reset_seen || (rst_n === 1'b0);
      own_entries = 0;
      own_reserved = 0;
      for (int slot = 0; slot < 4; slot++) begin
        held[slot] = 0;
      end
    end else if (reset_seen) begin
      if ($isunknown({issue_valid, match_valid, push, drop, pop, entries, reserved, table_write, slot_release}) ||
          (table_write === 1'b1 && $isunknown(table_slot)) || (match_valid === 1'b1 && $isunknown({match_test, match_slot})) ||
          (pop !== 1'b0 && $isunknown({head_pass_end, head_slot}))) begin
        violation("unknown", $sformatf("issue %b match %b test %b slot %b push %b drop %b pop %b entries %b reserved %b table write %b slot %b release %b head pass end %b slot %b",
                                       issue_valid, match_valid, match_test, match_slot, push, drop, pop, entries, reserved,
                                       table_write, table_slot, slot_release, head_pass_end, head_slot));
      end

      // queue bounds, by the stored count and by the strobes since reset
      full = entries >= DEPTH || own_entries >= DEPTH;
      empty = entries == 0 || own_entries <= 0;
      if (int'(entries) > most_entries) begin
        most_entries = int'(entries);
      end
      if (entries > DEPTH || own_entries > DEPTH) begin
        violation("over depth", $sformatf("%0d entries stored (%0d by the strobes), depth %0d", entries, own_entries, DEPTH));
      end
      if (push !== 1'b0 && full) begin
        violation("push while full", $sformatf("push %b with %0d entries stored (%0d by the strobes), depth %0d, read pointer %0d, pop %b",
                                               push, entries, own_entries, DEPTH, read_pointer, pop));
      end
      if (pop !== 1'b0 && empty) begin
        violation("pop while empty", $sformatf("pop %b with %0d entries stored (%0d by the strobes), head valid %b, push %b", pop,
                                               entries, own_entries, head_valid, push));
      end
      if (reserved > DEPTH || own_reserved > DEPTH) begin
        violation("reservations over depth", $sformatf("%0d entries reserved (%0d by the strobes), depth %0d", reserved,
                                                       own_reserved, DEPTH));
      end
      if (entries > reserved) begin
        violation("entry without reservation", $sformatf("%0d entries stored, %0d reserved", entries, reserved));
      end
      if (int'(entries) != own_entries || int'(reserved) != own_reserved) begin
        violation("count against strobes", $sformatf("%0d entries stored and %0d reserved, the strobes since reset give %0d and %0d",
                                                     entries, reserved, own_entries, own_reserved));
      end

      // pass slots in range
      if (table_write === 1'b1 && table_slot >= SLOTS) begin
        violation("slot out of range", $sformatf("slot %0d written, the table has %0d", table_slot, SLOTS));
      end
      if (push === 1'b1 && match_test === 1'b1 && match_slot >= SLOTS) begin
        violation("slot out of range", $sformatf("test of slot %0d pushed, the table has %0d", match_slot, SLOTS));
      end

      // no slot written while a stored entry or a test of its pass still needs it
      for (int slot = 0; slot < 4; slot++) begin
        held_next[slot] = held[slot];
      end
      if (match_valid === 1'b1 && match_test === 1'b1 && !$isunknown(match_slot)) begin
        held_next[match_slot] = 1;
      end
      if (table_write === 1'b1 && !$isunknown(table_slot)) begin
        live = (entries > DEPTH) ? DEPTH : int'(entries);
        for (int place = 0; place < live; place++) begin
          logic [POINTER_W-1:0] index;
          logic [LANES+4:0]     stored;
          index = read_pointer + place[POINTER_W-1:0];
          stored = entry[index];
          if (slot_of(stored) === table_slot && refers(stored)) begin
            violation("slot written while stored entry refers",
                      $sformatf("slot %0d written while entry %0d of %0d (place %0d, found %b, pass end %b) refers to it",
                                table_slot, place, entries, index, stored[LANES+4:5], stored[2]));
            break;
          end
        end
        if (held_next[table_slot]) begin
          violation("slot written while its pass is in flight",
                    $sformatf("slot %0d written after a test of its pass reached the queue and before its release",
                              table_slot));
        end
      end

      // a slot is released exactly at the pop of an entry that ends its pass
      if (slot_release === 1'b1 && !(pop === 1'b1 && head_valid === 1'b1 && head_pass_end === 1'b1)) begin
        violation("release without a pass end pop", $sformatf("pop %b head valid %b pass end %b slot %0d, push %b of pass end %b",
                                                              pop, head_valid, head_pass_end, head_slot, push,
                                                              match_valid && match_pass_end));
      end
      if (pop === 1'b1 && head_pass_end === 1'b1 && slot_release !== 1'b1) begin
        violation("pass end pop without release", $sformatf("pass end of slot %0d popped with release %b", head_slot,
                                                            slot_release));
      end
      if (slot_release === 1'b1 && !$isunknown(head_slot)) begin
        held_next[head_slot] = 0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        held[slot] = held_next[slot];
      end

      // strobes of the next edge
      pushes += (push === 1'b1);
      pops += (pop === 1'b1);
      slot_writes += (table_write === 1'b1);
      own_entries += int'(push === 1'b1) - int'(pop === 1'b1);
      own_reserved += int'(issue_valid === 1'b1) - int'(drop === 1'b1) - int'(pop === 1'b1);
    end
  end

  final begin
    if (pushes == 0 || slot_writes == 0) begin
      violation("nothing checked", $sformatf("%0d pushes, %0d slot writes", pushes, slot_writes));
    end
    $display("match queue: %0d pushes, %0d pops, most entries %0d of %0d, slot writes %0d, %0d violations, %m", pushes, pops,
             most_entries, DEPTH, slot_writes, violations);
  end

endmodule

bind match_arb match_queue #(
  .LANES(LANES),
  .DEPTH(DEPTH),
  .POINTER_W(POINTER_W),
  .SLOTS(roif_pkg::PASS_SLOTS)
) u_match_queue (
  .clk(clk),
  .rst_n(rst_n),
  .issue_valid(issue_valid),
  .match_valid(match_valid),
  .match_test(match_test),
  .match_slot(match_slot),
  .match_pass_end(match_pass_end),
  .push(push),
  .drop(drop),
  .pop(pop),
  .read_pointer(read_pointer),
  .entries(entries),
  .reserved(reserved),
  .entry(entry),
  .head_valid(head_valid),
  .head_pass_end(head_pass_end),
  .head_slot(head_slot),
  .table_write(table_write),
  .table_slot(table_slot),
  .slot_release(slot_release)
);
