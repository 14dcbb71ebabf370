module hit_banks
  import roif_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [31:0]            fill_data,
  input  logic                   fill_owned,
  input  logic                   fill_last,
  input  logic                   fill_drop,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  output logic                   fill_overflow,

  output logic                   event_ready [2],
  input  logic                   event_take,
  input  logic                   take_set,
  output logic [8:0]             middle_count [2],
  output logic [8:0]             outer_count [2],
  output logic [16:0]            pair_count [2],
  output logic                   event_overflow [2],

  input  logic                   free_pairs,
  input  logic                   free_pairs_set,
  input  logic                   free_outer,
  input  logic                   free_outer_set,

  input  logic                   pair_read,
  input  logic                   inner_read,
  input  logic                   pair_set,
  input  logic [7:0]             inner_addr,
  input  logic [7:0]             middle_addr,
  output logic [3*COORD_W:0]     inner_rdata [2],
  output logic [3*COORD_W-1:0]   middle_rdata [2],

  input  logic                   outer_read,
  input  logic                   outer_set,
  input  logic [7:0]             outer_addr,
  output logic [3*COORD_W-1:0]   outer_rdata [2]
);

  localparam int LAYERS = 3;

  // bank state, by layer and set
  logic       busy [LAYERS][2];
  logic [8:0] count [LAYERS][2];
  logic       fill_set;
  logic       fill_overflowed;

  // fill decision
  logic [1:0] layer;
  logic       layer_used;
  logic       layer_busy;
  logic       layer_full;
  logic       set_free;
  logic       take;
  logic       keep_event;
  logic       drop_event;
  logic       write_hit;

  assign layer = fill_data[31:30];
  assign layer_used = (layer != 2'd3);

  always_comb begin
    layer_busy = 1'b0;
    layer_full = 1'b0;
    for (int bank = 0; bank < LAYERS; bank++) begin
      if (layer == 2'(bank)) begin
        layer_busy = busy[bank][fill_set];
        layer_full = count[bank][fill_set][8];
      end
    end
  end

  assign set_free = !busy[LAYER_INNER][fill_set] && !busy[LAYER_MIDDLE][fill_set] && !busy[LAYER_OUTER][fill_set];

  // a marker waits until the whole fill set is free, a hit until its own bank is
  assign fill_ready = fill_last ? set_free : !layer_busy;
  assign take = fill_valid && fill_ready;
  assign keep_event = take && fill_last && !fill_drop;
  assign drop_event = take && fill_last && fill_drop;
  assign write_hit = take && !fill_last && layer_used && !layer_full;
  assign fill_overflow = take && !fill_last && layer_full;

  // banks handed back by the search
  logic bank_free [LAYERS][2];

  for (genvar set = 0; set < 2; set++) begin : g_free
    assign bank_free[LAYER_INNER][set] = free_pairs && (free_pairs_set == 1'(set));
    assign bank_free[LAYER_MIDDLE][set] = free_pairs && (free_pairs_set == 1'(set));
    assign bank_free[LAYER_OUTER][set] = free_outer && (free_outer_set == 1'(set));
  end

  // pairs grow by the other layer's count with each inner or middle hit
  logic [16:0] pair_step;

  assign pair_step = (layer == 2'(LAYER_INNER)) ? 17'(count[LAYER_MIDDLE][fill_set]) : 17'(count[LAYER_INNER][fill_set]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
      fill_overflowed <= 1'b0;
      for (int set = 0; set < 2; set++) begin
        event_ready[set] <= 1'b0;
        event_overflow[set] <= 1'b0;
        for (int bank = 0; bank < LAYERS; bank++) begin
          busy[bank][set] <= 1'b0;
        end
      end
    end else begin
      if (keep_event) begin
        fill_set <= !fill_set;
      end

      if (fill_overflow) begin
        fill_overflowed <= 1'b1;
      end else if (take && fill_last) begin
        fill_overflowed <= 1'b0;
      end

      for (int set = 0; set < 2; set++) begin
        // events handed to the search
        if (keep_event && fill_set == 1'(set)) begin
          event_ready[set] <= 1'b1;
          event_overflow[set] <= fill_overflowed;
        end else if (event_take && take_set == 1'(set)) begin
          event_ready[set] <= 1'b0;
        end

        for (int bank = 0; bank < LAYERS; bank++) begin
          if (keep_event && fill_set == 1'(set)) begin
            busy[bank][set] <= 1'b1;
          end else if (bank_free[bank][set]) begin
            busy[bank][set] <= 1'b0;
          end
        end
      end
    end
  end

  // counts change only with a write, a dropped event or a bank handed back, so each is
  // clocked only then
  for (genvar set = 0; set < 2; set++) begin : g_count_set
    wire set_clear = drop_event && fill_set == 1'(set);
    wire set_write = write_hit && fill_set == 1'(set);
    logic pair_clk;

    clock_gate u_pair_gate (
      .clk,
      .enable(~rst_n | set_clear | bank_free[LAYER_INNER][set] | (set_write && layer != 2'(LAYER_OUTER))),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    // pair count of the fill set
    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_count[set] <= '0;
      end else if (set_clear || bank_free[LAYER_INNER][set]) begin
        pair_count[set] <= '0;
      end else if (set_write && layer != 2'(LAYER_OUTER)) begin
        pair_count[set] <= pair_count[set] + pair_step;
      end
    end

    for (genvar bank = 0; bank < LAYERS; bank++) begin : g_count_bank
      logic count_clk;

      clock_gate u_count_gate (
        .clk,
        .enable(~rst_n | set_clear | bank_free[bank][set] | (set_write && layer == 2'(bank))),
        .test_enable(scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count[bank][set] <= '0;
        end else if (set_clear || bank_free[bank][set]) begin
          count[bank][set] <= '0;
        end else if (set_write && layer == 2'(bank)) begin
          count[bank][set] <= count[bank][set] + 9'd1;
        end
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_count
    assign middle_count[set] = count[LAYER_MIDDLE][set];
    assign outer_count[set] = count[LAYER_OUTER][set];
  end

  // the owned flag takes the place of the layer field
  logic [31:0] stored_word;

  assign stored_word = {fill_owned, 1'b0, fill_data[29:0]};

  // banks: written while free, read by the search while busy
  logic       bank_read [LAYERS][2];
  logic [7:0] bank_read_addr [LAYERS];

  assign bank_read_addr[LAYER_INNER] = inner_addr;
  assign bank_read_addr[LAYER_MIDDLE] = middle_addr;
  assign bank_read_addr[LAYER_OUTER] = outer_addr;

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign bank_read[LAYER_INNER][set] = inner_read && pair_set == 1'(set);
    assign bank_read[LAYER_MIDDLE][set] = pair_read && pair_set == 1'(set);
    assign bank_read[LAYER_OUTER][set] = outer_read && outer_set == 1'(set);

    for (genvar bank = 0; bank < LAYERS; bank++) begin : g_bank
      logic        write;
      logic        enable;
      logic [7:0]  addr;
      // verilator lint_off UNUSEDSIGNAL
      logic [31:0] rdata;
      // verilator lint_on UNUSEDSIGNAL

      assign write = !busy[bank][set];
      assign enable = busy[bank][set] ? bank_read[bank][set] : (write_hit && fill_set == 1'(set) && layer == 2'(bank));
      assign addr = busy[bank][set] ? bank_read_addr[bank] : count[bank][set][7:0];

      sram_256x32 u_sram (
        .clk(clk),
        .enable(enable),
        .write(write),
        .addr(addr),
        .wdata(stored_word),
        .rdata(rdata)
      );

      if (bank == LAYER_INNER) begin : g_inner
        assign inner_rdata[set] = {rdata[31], rdata[29:0]};
      end else if (bank == LAYER_MIDDLE) begin : g_middle
        assign middle_rdata[set] = rdata[29:0];
      end else begin : g_outer
        assign outer_rdata[set] = rdata[29:0];
      end
    end
  end

endmodule
