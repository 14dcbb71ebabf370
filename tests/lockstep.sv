package lockstep_pkg;
  import roif_pkg::*;

  // side 0 is the design, side 1 release 1.2
  typedef struct packed {
    logic                                  hit_ready;
    logic                                  trip_valid;
    logic                                  trip_last;
    logic [TRIP_W-1:0]                     trip_data;
    logic                                  trip_ready;
    logic                                  stat_overflow;
    logic                                  stat_idle;
    logic [ENGINE_CHAINS-1:0]              scan_out;
    logic                                  hit_valid;
    logic [34:0]                           hit_beat;
    logic [CIRCLE_TOL_W+Z_TOL_W+RATIO_W-1:0] cfg;
  } partition_pins;

  typedef struct packed {
    logic                 read_test;
    logic [3*COORD_W-1:0] hit;
  } broadcast_word;

  typedef struct packed {
    logic                 item_pair;
    logic [3*COORD_W:0]   inner;
    logic [3*COORD_W-1:0] middle;
    logic [LANES+7:0]     strobes;
    logic [3*COEF_W-1:0]  coefficients;
    logic [ZPRED_W:0]     prediction;
    logic [3*COORD_W-1:0] table_hit;
    logic [1:0]           pass;
    logic                 free_set;
  } coefficient_pins;

  typedef struct packed {
    logic          read_d2;
    logic [TRIP_W:0] sram_out;
  } bank_word;

  localparam int PARTITION = 0;
  localparam int BROADCAST = 1;
  localparam int COEFFICIENTS = 2;
  localparam int ROI_BANK = 3;
  localparam int INNER_BANKS = 4;

  partition_pins   partition [2][ENGINES];
  broadcast_word   broadcast [2][ENGINES];
  coefficient_pins coefficients [2][ENGINES];
  bank_word        bank [2][ENGINES];
  bit              seen [5][2][ENGINES];

  longint cycle = 0;
  longint comparisons = 0;
  longint mismatches = 0;
  longint inner_skipped = 0;
  int     reported [string];

  function automatic void compare(string name, logic [63:0] value, logic [63:0] reference, string source = "release 1.2 gives");
    comparisons++;
    if (value !== reference) begin
      mismatches++;
      // the first two of each signal, so that one broken unit does not hide the others
      if (!reported.exists(name)) begin
        reported[name] = 0;
      end
      if (reported[name] < 2 && reported.size() <= 40) begin
        reported[name]++;
        $error("lockstep mismatch at cycle %0d: %s is %0h, %s %0h", cycle, name, value, source, reference);
      end
    end
  endfunction

  function automatic void compare_when(bit valid, string name, logic [63:0] value, logic [63:0] reference);
    if (valid) begin
      compare(name, value, reference);
    end
  endfunction

  // the unit number that follows the last prefix in an instance path
  function automatic int unit_index(string path, string prefix);
    for (int i = path.len() - prefix.len() - 1; i >= 0; i--) begin
      if (path.substr(i, i + prefix.len() - 1) == prefix) begin
        return int'(path.getc(i + prefix.len())) - 48;
      end
    end
    return -1;
  endfunction

endpackage

module lockstep
  import roif_pkg::*;
(
  input logic        clk_core,
  input logic        cfg_clk,
  input logic        rst_core_n,
  input logic        rst_cfg_n,

  input logic [31:0] hit0_data,
  input logic        hit0_valid,
  input logic        hit0_last,
  input logic        hit0_ready,
  input logic [31:0] hit1_data,
  input logic        hit1_valid,
  input logic        hit1_last,
  input logic        hit1_ready,
  input logic [31:0] hit2_data,
  input logic        hit2_valid,
  input logic        hit2_last,
  input logic        hit2_ready,
  input logic [31:0] hit3_data,
  input logic        hit3_valid,
  input logic        hit3_last,
  input logic        hit3_ready,

  input logic [31:0] trig_number,
  input logic        trig_valid,
  input logic        trig_ready,

  input logic [31:0] roi_data,
  input logic        roi_valid,
  input logic        roi_last,
  input logic        roi_ready,

  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,

  input logic        scan_en,
  input logic        test_mode,
  input logic [19:0] scan_in,
  input logic [19:0] scan_out
);

  // release 1.2 on the same inputs
  logic [ENGINES-1:0] reference_hit_ready;
  logic               reference_trig_ready;
  logic [31:0]        reference_roi_data;
  logic               reference_roi_valid;
  logic               reference_roi_last;
  logic               reference_awready;
  logic               reference_wready;
  logic [1:0]         reference_bresp;
  logic               reference_bvalid;
  logic               reference_arready;
  logic [31:0]        reference_rdata;
  logic [1:0]         reference_rresp;
  logic               reference_rvalid;
  logic [19:0]        reference_scan_out;

  r12_roif u_reference (
    .clk_core,
    .cfg_clk,
    .rst_core_n,
    .rst_cfg_n,
    .hit0_data,
    .hit0_valid,
    .hit0_last,
    .hit0_ready(reference_hit_ready[0]),
    .hit1_data,
    .hit1_valid,
    .hit1_last,
    .hit1_ready(reference_hit_ready[1]),
    .hit2_data,
    .hit2_valid,
    .hit2_last,
    .hit2_ready(reference_hit_ready[2]),
    .hit3_data,
    .hit3_valid,
    .hit3_last,
    .hit3_ready(reference_hit_ready[3]),
    .trig_number,
    .trig_valid,
    .trig_ready(reference_trig_ready),
    .roi_data(reference_roi_data),
    .roi_valid(reference_roi_valid),
    .roi_last(reference_roi_last),
    .roi_ready,
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready(reference_awready),
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready(reference_wready),
    .s_axi_bresp(reference_bresp),
    .s_axi_bvalid(reference_bvalid),
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready(reference_arready),
    .s_axi_rdata(reference_rdata),
    .s_axi_rresp(reference_rresp),
    .s_axi_rvalid(reference_rvalid),
    .s_axi_rready,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out(reference_scan_out)
  );

  // compare rule: a port is compared at every falling edge of clk_core once its own domain's
  // reset input has been high for 8 clk_core cycles (4 of cfg_clk). ready, valid, last and
  // status bits always; data buses only while their valid is high, because registers without
  // reset start from different values in the two copies
  localparam int SETTLE = 8;

  longint cycles_compared = 0;
  int     core_high = 0;
  int     cfg_high = 0;
  bit     core_live;
  bit     cfg_live;

  always @(posedge cfg_clk) begin
    cfg_high <= !rst_cfg_n ? 0 : (cfg_high < SETTLE / 2) ? cfg_high + 1 : SETTLE / 2;
  end

  assign core_live = rst_core_n && core_high == SETTLE;
  assign cfg_live = rst_cfg_n && cfg_high == SETTLE / 2;

  // top-level ports
  always @(negedge clk_core) begin
    if (core_live || cfg_live) begin
      cycles_compared++;
    end

    if (core_live) begin
      lockstep_pkg::compare("hit_ready", {hit3_ready, hit2_ready, hit1_ready, hit0_ready}, reference_hit_ready);
      lockstep_pkg::compare("trig_ready", trig_ready, reference_trig_ready);
      lockstep_pkg::compare("roi_valid", roi_valid, reference_roi_valid);
      lockstep_pkg::compare("roi_last", roi_last, reference_roi_last);
      lockstep_pkg::compare_when(roi_valid, "roi_data", roi_data, reference_roi_data);
      lockstep_pkg::compare("scan_out", scan_out, reference_scan_out);
    end

    if (cfg_live) begin
      lockstep_pkg::compare("s_axi_awready", s_axi_awready, reference_awready);
      lockstep_pkg::compare("s_axi_wready", s_axi_wready, reference_wready);
      lockstep_pkg::compare("s_axi_arready", s_axi_arready, reference_arready);
      lockstep_pkg::compare("s_axi_bvalid", s_axi_bvalid, reference_bvalid);
      lockstep_pkg::compare("s_axi_rvalid", s_axi_rvalid, reference_rvalid);
      lockstep_pkg::compare_when(s_axi_bvalid, "s_axi_bresp", s_axi_bresp, reference_bresp);
      lockstep_pkg::compare_when(s_axi_rvalid, "s_axi_rresp", s_axi_rresp, reference_rresp);
      lockstep_pkg::compare_when(s_axi_rvalid, "s_axi_rdata", s_axi_rdata, reference_rdata);
    end
  end

  // release 1.2's units, sampled as the design's probes sample theirs
`define LOCKSTEP_REFERENCE(K) \
  always @(negedge clk_core) begin \
    lockstep_pkg::partition[1][K] = '{u_reference.u_engine``K.hit_ready, u_reference.u_engine``K.trip_valid, \
      u_reference.u_engine``K.trip_last, u_reference.u_engine``K.trip_data, u_reference.u_engine``K.trip_ready, \
      u_reference.u_engine``K.stat_overflow, u_reference.u_engine``K.stat_idle, u_reference.u_engine``K.scan_out, \
      u_reference.u_engine``K.hit_valid, {u_reference.u_engine``K.hit_data, u_reference.u_engine``K.hit_owned, \
      u_reference.u_engine``K.hit_last, u_reference.u_engine``K.hit_drop}, {u_reference.u_engine``K.cfg_circle_tol, \
      u_reference.u_engine``K.cfg_z_tol, u_reference.u_engine``K.cfg_radius_ratio}}; \
    lockstep_pkg::broadcast[1][K] = '{u_reference.u_engine``K.u_bcast.read_test, u_reference.u_engine``K.u_bcast.hit}; \
    lockstep_pkg::coefficients[1][K] = '{u_reference.u_engine``K.u_pair_coeff.valid[1] && u_reference.u_engine``K.u_pair_coeff.pair[1], \
      u_reference.u_engine``K.u_pair_coeff.inner, u_reference.u_engine``K.u_pair_coeff.middle, \
      {u_reference.u_engine``K.shadow_load, u_reference.u_engine``K.table_write, u_reference.u_engine``K.pass_open, \
       u_reference.u_engine``K.null_open, u_reference.u_engine``K.ready_mark, u_reference.u_engine``K.pass_loaded, \
       u_reference.u_engine``K.free_pairs, u_reference.u_engine``K.advance, u_reference.u_engine``K.pipe_busy}, \
      {u_reference.u_engine``K.load_c1, u_reference.u_engine``K.load_c2, u_reference.u_engine``K.load_c3}, \
      {u_reference.u_engine``K.load_zp, u_reference.u_engine``K.load_owned}, u_reference.u_engine``K.table_hit, \
      {u_reference.u_engine``K.open_pass_last, u_reference.u_engine``K.open_set}, u_reference.u_engine``K.free_pairs_set}; \
    lockstep_pkg::bank[1][K] = '{u_reference.u_bank``K.read_d2, u_reference.u_bank``K.sram_out}; \
    for (int group = 0; group < 4; group++) begin \
      lockstep_pkg::seen[group][1][K] = 1'b1; \
    end \
  end

  `LOCKSTEP_REFERENCE(0)
  `LOCKSTEP_REFERENCE(1)
  `LOCKSTEP_REFERENCE(2)
  `LOCKSTEP_REFERENCE(3)

  // the units' probes sample at the falling edge and are compared at the next rising edge.
  // a unit that the design has lost to flattening has no probe and is left out
  function automatic bit both(int group, int unit);
    return lockstep_pkg::seen[group][0][unit] && lockstep_pkg::seen[group][1][unit];
  endfunction

  always @(posedge clk_core) begin
    if (core_live) begin
      for (int unit = 0; unit < ENGINES; unit++) begin
        lockstep_pkg::partition_pins   partition [2];
        lockstep_pkg::broadcast_word   broadcast [2];
        lockstep_pkg::coefficient_pins coefficients [2];
        lockstep_pkg::bank_word        bank [2];
        string engine;
        string roi_bank;

        engine = $sformatf("u_engine%0d.", unit);
        roi_bank = $sformatf("u_bank%0d.", unit);
        for (int side = 0; side < 2; side++) begin
          partition[side] = lockstep_pkg::partition[side][unit];
          broadcast[side] = lockstep_pkg::broadcast[side][unit];
          coefficients[side] = lockstep_pkg::coefficients[side][unit];
          bank[side] = lockstep_pkg::bank[side][unit];
        end

        // partition ports
        if (both(lockstep_pkg::PARTITION, unit)) begin
          lockstep_pkg::compare({engine, "hit_ready"}, partition[0].hit_ready, partition[1].hit_ready);
          lockstep_pkg::compare({engine, "trip_valid"}, partition[0].trip_valid, partition[1].trip_valid);
          lockstep_pkg::compare({engine, "trip_last"}, partition[0].trip_last, partition[1].trip_last);
          lockstep_pkg::compare_when(partition[0].trip_valid, {engine, "trip_data"}, partition[0].trip_data, partition[1].trip_data);
          lockstep_pkg::compare({engine, "trip_ready"}, partition[0].trip_ready, partition[1].trip_ready);
          lockstep_pkg::compare({engine, "stat_overflow"}, partition[0].stat_overflow, partition[1].stat_overflow);
          lockstep_pkg::compare({engine, "stat_idle"}, partition[0].stat_idle, partition[1].stat_idle);
          lockstep_pkg::compare({engine, "scan_out"}, partition[0].scan_out, partition[1].scan_out);
          lockstep_pkg::compare({engine, "hit_valid"}, partition[0].hit_valid, partition[1].hit_valid);
          lockstep_pkg::compare_when(partition[0].hit_valid, {engine, "hit beat"}, partition[0].hit_beat, partition[1].hit_beat);
          lockstep_pkg::compare({engine, "cfg"}, partition[0].cfg, partition[1].cfg);
        end

        // outer read registers, where the lane copies take them
        if (both(lockstep_pkg::BROADCAST, unit)) begin
          lockstep_pkg::compare({engine, "u_bcast.read_test"}, broadcast[0].read_test, broadcast[1].read_test);
          lockstep_pkg::compare_when(broadcast[0].read_test, {engine, "u_bcast.read_word"}, broadcast[0].hit, broadcast[1].hit);
        end

        // the bank words that pair_coeff takes, and its outputs to the lanes and the control
        if (both(lockstep_pkg::COEFFICIENTS, unit)) begin
          lockstep_pkg::compare({engine, "u_pair_coeff pair in the read stage"}, coefficients[0].item_pair,
            coefficients[1].item_pair);
          lockstep_pkg::compare_when(coefficients[0].item_pair, {engine, "u_pair_coeff.inner"}, coefficients[0].inner,
            coefficients[1].inner);
          lockstep_pkg::compare_when(coefficients[0].item_pair, {engine, "u_pair_coeff.middle"}, coefficients[0].middle,
            coefficients[1].middle);
          lockstep_pkg::compare({engine, "u_pair_coeff strobes"}, coefficients[0].strobes, coefficients[1].strobes);
          lockstep_pkg::compare_when(coefficients[0].strobes[LANES+7:8] != '0, {engine, "u_pair_coeff c1 c2 c3"},
            coefficients[0].coefficients, coefficients[1].coefficients);
          lockstep_pkg::compare_when(coefficients[0].strobes[LANES+7:8] != '0, {engine, "u_pair_coeff z prediction and owned"},
            coefficients[0].prediction, coefficients[1].prediction);
          lockstep_pkg::compare_when(coefficients[0].strobes[7], {engine, "u_pair_coeff.table_hit"}, coefficients[0].table_hit,
            coefficients[1].table_hit);
          lockstep_pkg::compare_when(coefficients[0].strobes[6] || coefficients[0].strobes[5], {engine, "u_pair_coeff pass"},
            coefficients[0].pass, coefficients[1].pass);
          lockstep_pkg::compare_when(coefficients[0].strobes[2], {engine, "u_pair_coeff.free_pairs_set"},
            coefficients[0].free_set, coefficients[1].free_set);
        end

        // roi bank read registers, where the prefetch buffer takes them
        if (both(lockstep_pkg::ROI_BANK, unit)) begin
          lockstep_pkg::compare({roi_bank, "read_d2"}, bank[0].read_d2, bank[1].read_d2);
          lockstep_pkg::compare_when(bank[0].read_d2, {roi_bank, "sram_out"}, bank[0].sram_out, bank[1].sram_out);
        end
      end
    end

    lockstep_pkg::cycle++;
    core_high <= !rst_core_n ? 0 : (core_high < SETTLE) ? core_high + 1 : SETTLE;
  end

  final begin
    int probes;
    probes = 0;
    for (int group = 0; group < 5; group++) begin
      for (int unit = 0; unit < ENGINES; unit++) begin
        probes += int'(lockstep_pkg::seen[group][0][unit]);
      end
    end
    $display("lockstep: %0d cycles compared, %0d comparisons, %0d of 20 unit probes, %0d inner reads skipped, %0d mismatches",
             cycles_compared, lockstep_pkg::comparisons, probes, lockstep_pkg::inner_skipped, lockstep_pkg::mismatches);
    if (lockstep_pkg::comparisons == 0) begin
      $error("lockstep mismatch: nothing was compared");
    end
  end

endmodule

module lockstep_partition_probe
  import roif_pkg::*;
(
  input logic                     clk_core,
  input logic                     hit_ready,
  input logic [TRIP_W-1:0]        trip_data,
  input logic                     trip_last,
  input logic                     trip_valid,
  input logic                     trip_ready,
  input logic                     stat_overflow,
  input logic                     stat_idle,
  input logic [ENGINE_CHAINS-1:0] scan_out,
  input logic                     hit_valid,
  input logic [31:0]              hit_data,
  input logic                     hit_owned,
  input logic                     hit_last,
  input logic                     hit_drop,
  input logic [CIRCLE_TOL_W-1:0]  cfg_circle_tol,
  input logic [Z_TOL_W-1:0]       cfg_z_tol,
  input logic [RATIO_W-1:0]       cfg_radius_ratio
);

  int unit;

  initial begin
    unit = lockstep_pkg::unit_index($sformatf("%m"), "u_engine");
  end

  always @(negedge clk_core) begin
    lockstep_pkg::partition[0][unit] = '{hit_ready, trip_valid, trip_last, trip_data, trip_ready, stat_overflow, stat_idle,
      scan_out, hit_valid, {hit_data, hit_owned, hit_last, hit_drop}, {cfg_circle_tol, cfg_z_tol, cfg_radius_ratio}};
    lockstep_pkg::seen[lockstep_pkg::PARTITION][0][unit] = 1'b1;
  end

endmodule

module lockstep_broadcast_probe
  import roif_pkg::*;
(
  input logic                 clk,
  input logic                 read_test,
  input logic [3*COORD_W-1:0] hit
);

  int unit;

  initial begin
    unit = lockstep_pkg::unit_index($sformatf("%m"), "u_engine");
  end

  always @(negedge clk) begin
    lockstep_pkg::broadcast[0][unit] = '{read_test, hit};
    lockstep_pkg::seen[lockstep_pkg::BROADCAST][0][unit] = 1'b1;
  end

endmodule

module lockstep_coefficient_probe
  import roif_pkg::*;
(
  input logic                 clk,
  input logic                 item_pair,
  input logic [3*COORD_W:0]   inner,
  input logic [3*COORD_W-1:0] middle,
  input logic [LANES-1:0]     shadow_load,
  input logic                 table_write,
  input logic                 pass_open,
  input logic                 null_open,
  input logic                 ready_mark,
  input logic                 pass_loaded,
  input logic                 free_pairs,
  input logic                 advance,
  input logic                 busy,
  input logic signed [COEF_W-1:0] load_c1,
  input logic signed [COEF_W-1:0] load_c2,
  input logic signed [COEF_W-1:0] load_c3,
  input logic signed [ZPRED_W-1:0] load_zp,
  input logic                 load_owned,
  input logic [3*COORD_W-1:0] table_hit,
  input logic                 open_pass_last,
  input logic                 open_set,
  input logic                 free_pairs_set
);

  int unit;

  initial begin
    unit = lockstep_pkg::unit_index($sformatf("%m"), "u_engine");
  end

  always @(negedge clk) begin
    lockstep_pkg::coefficients[0][unit] = '{item_pair, inner, middle,
      {shadow_load, table_write, pass_open, null_open, ready_mark, pass_loaded, free_pairs, advance, busy},
      {load_c1, load_c2, load_c3}, {load_zp, load_owned}, table_hit, {open_pass_last, open_set}, free_pairs_set};
    lockstep_pkg::seen[lockstep_pkg::COEFFICIENTS][0][unit] = 1'b1;
  end

endmodule

module lockstep_bank_probe
  import roif_pkg::*;
(
  input logic          clk,
  input logic          read_d2,
  input logic [TRIP_W:0] sram_out
);

  int unit;

  initial begin
    unit = lockstep_pkg::unit_index($sformatf("%m"), "u_bank");
  end

  always @(negedge clk) begin
    lockstep_pkg::bank[0][unit] = '{read_d2, sram_out};
    lockstep_pkg::seen[lockstep_pkg::ROI_BANK][0][unit] = 1'b1;
  end

endmodule

// a read of an inner bank may be left out only where the bank's output still holds the word:
// at the address of the bank's last read, with no write since
module lockstep_inner_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pair_read,
  input logic       inner_read,
  input logic       pair_set,
  input logic [7:0] inner_addr,
  input logic [1:0] bank_enable,
  input logic [1:0] bank_write,
  input logic [7:0] bank0_addr,
  input logic [7:0] bank1_addr
);

  int         unit;
  int         live = 0;
  logic [7:0] last_addr [2];
  bit         held [2] = '{0, 0};

  initial begin
    unit = lockstep_pkg::unit_index($sformatf("%m"), "u_engine");
  end

  always @(negedge clk) begin
    lockstep_pkg::seen[lockstep_pkg::INNER_BANKS][0][unit] = 1'b1;
    for (int set = 0; set < 2; set++) begin
      if (live >= 8 && pair_read && pair_set == 1'(set) && !inner_read) begin
        lockstep_pkg::inner_skipped++;
        lockstep_pkg::compare($sformatf("u_engine%0d inner bank %0d written since its last read, at a skipped read", unit, set),
          !held[set], 1'b0, "expected");
        lockstep_pkg::compare($sformatf("u_engine%0d inner bank %0d address of a skipped read", unit, set), inner_addr,
          last_addr[set], "the last read was at");
      end
      if (bank_enable[set]) begin
        held[set] = !bank_write[set];
        last_addr[set] = (set == 0) ? bank0_addr : bank1_addr;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 0;
    end else if (live < 8) begin
      live <= live + 1;
    end
  end

endmodule

bind roif lockstep u_lockstep (.*);

bind sector_engine lockstep_partition_probe u_lockstep_probe (.*);

bind outer_bcast lockstep_broadcast_probe u_lockstep_probe (.*);

bind pair_coeff lockstep_coefficient_probe u_lockstep_probe (.*, .item_pair(valid[1] && pair[1]));

bind roi_bank lockstep_bank_probe u_lockstep_probe (.*);

bind hit_banks lockstep_inner_check u_lockstep_inner (
  .clk,
  .rst_n,
  .pair_read,
  .inner_read,
  .pair_set,
  .inner_addr,
  .bank_enable({g_set[1].g_bank[0].enable, g_set[0].g_bank[0].enable}),
  .bank_write({g_set[1].g_bank[0].write, g_set[0].g_bank[0].write}),
  .bank0_addr(g_set[0].g_bank[0].addr),
  .bank1_addr(g_set[1].g_bank[0].addr)
);
