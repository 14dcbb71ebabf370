module roif_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import roif_model_pkg::*;
  import roif_bench_pkg::*;

  // clocks and resets
  real period_ns = 6.666;
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // hit streams and trigger
  logic [31:0] hit_data [ENGINES] = '{default: '0};
  logic [ENGINES-1:0] hit_valid = '0;
  logic [ENGINES-1:0] hit_last = '0;
  wire [ENGINES-1:0] hit_ready;
  logic [31:0] trig_number = '0;
  logic trig_valid = 1'b0;
  wire trig_ready;

  // roi output
  wire [31:0] roi_data;
  wire roi_valid;
  wire roi_last;
  logic roi_ready = 1'b0;

  // axi4-lite
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  roif dut (
    .clk_core(clk_core),
    .cfg_clk(cfg_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .hit0_data(hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit0_last(hit_last[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .hit1_last(hit_last[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit2_last(hit_last[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .hit3_last(hit_last[3]),
    .hit3_ready(hit_ready[3]),
    .trig_number(trig_number),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .roi_data(roi_data),
    .roi_valid(roi_valid),
    .roi_last(roi_last),
    .roi_ready(roi_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // bench state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  longint last_progress = 0;
  bit bench_started = 0;
  bit finished = 0;
  bit trace_records = 0;
  bit trace_axi = 0;
  int lanes = 0;
  roif_model model;
  roif_config shadow;
  roif_geometry geo;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // cycle-level draws, kept apart from the event generator
  function automatic bit coin(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int dice(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void note(string text);
    $display("bench: %s", text);
  endfunction

  // clocks: cfg_clk rises on every second rising edge of clk_core
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    half = period_ns / 2.0;
    #(half);
    forever begin
      clk_core = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half);
      clk_core = 1'b0;
      #(half);
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // reset windows, counted in edges of each domain with the reset input low
  int core_low_edges = 0;
  int cfg_low_edges = 0;
  int core_high_edges = 0;
  int cfg_high_edges = 0;
  int core_resets = 0;
  int cfg_resets = 0;
  bit ports_closed = 0;
  bit roi_idle_expected = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
    end
    if (bench_started && core_low_edges >= 3) begin
      ports_closed = 1;
      roi_idle_expected = 1;
      if (hit_ready !== '0 || trig_ready !== 1'b0) begin
        fail($sformatf("core port ready during rst_core_n (hit_ready %b trig_ready %b)", hit_ready, trig_ready));
      end
      if (roi_valid !== 1'b0) begin
        fail("roi_valid during rst_core_n");
      end
    end
    if (bench_started && ports_closed && (hit_ready !== '0 || trig_ready !== 1'b0)) begin
      fail($sformatf("core port ready while the block is stopped (hit_ready %b trig_ready %b)", hit_ready, trig_ready));
    end
    if (bench_started && roi_idle_expected && roi_valid !== 1'b0) begin
      fail("roi_valid after rst_core_n before any event was run");
    end
  end

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      cfg_low_edges = cfg_low_edges + 1;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges = cfg_high_edges + 1;
    end
    if (bench_started && cfg_low_edges >= 3) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail("axi address or data ready during rst_cfg_n");
      end
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("axi response valid during rst_cfg_n");
      end
    end
  end

  // everything behind the core ports is lost from the fall; frames that leave before the
  // logic is in reset still count, so expected frames are flushed when the logic leaves reset,
  // two edges after the input rises (after a one-cycle pulse a record can leave after the rise)
  logic [31:0] frame_records [$];

  // the edge counts restart as soon as a reset input moves, so that a wait never sees the last window's count
  always @(negedge rst_core_n) begin
    core_high_edges = 0;
  end

  always @(posedge rst_core_n) begin
    core_low_edges = 0;
  end

  always @(negedge rst_cfg_n) begin
    cfg_high_edges = 0;
  end

  always @(posedge rst_cfg_n) begin
    cfg_low_edges = 0;
  end

  // the clk_core edge after which each reset input last moved; cfg_clk edges are the even ones
  longint core_fall_edge = -1;
  longint core_rise_edge = -1;
  longint cfg_fall_edge = -1;
  longint cfg_rise_edge = -1;

  always @(negedge rst_core_n) begin
    core_fall_edge = cycle - 1;
    core_rise_edge = -1;
  end

  always @(posedge rst_core_n) begin
    core_rise_edge = cycle - 1;
  end

  always @(negedge rst_cfg_n) begin
    cfg_fall_edge = cycle - 1;
    cfg_rise_edge = -1;
  end

  always @(posedge rst_cfg_n) begin
    cfg_rise_edge = cycle - 1;
  end

  // the logic is in reset from the second edge of its own clock after the input falls until the
  // second edge after it rises; true when the cycle that ends at the given clk_core edge is in reset
  function automatic bit core_logic_reset(longint at_edge);
    if (core_fall_edge < 0 || at_edge <= core_fall_edge + 2) begin
      return 0;
    end
    return core_rise_edge < 0 || at_edge <= core_rise_edge + 2;
  endfunction

  function automatic bit cfg_logic_reset(longint at_edge);
    if (cfg_fall_edge < 0 || at_edge <= cfg_fall_edge + 4) begin
      return 0;
    end
    return cfg_rise_edge < 0 || at_edge <= cfg_rise_edge + 4;
  endfunction

  always @(negedge rst_core_n) begin
    if (trace_records) begin
      $display("bench: cycle %0d rst_core_n falls", cycle);
    end
    if (bench_started) begin
      model.reset_core();
      core_resets++;
    end
  end

  always @(posedge rst_core_n) begin
    if (trace_records) begin
      $display("bench: cycle %0d rst_core_n rises", cycle);
    end
    repeat (2) @(posedge clk_core);
    if (bench_started) begin
      if (frame_records.size() > 0) begin
        note($sformatf("frame cut by rst_core_n after %0d records", frame_records.size()));
      end
      frame_records.delete();
      model.expected.delete();
    end
  end

  always @(posedge rst_cfg_n) begin
    if (bench_started) begin
      cfg_resets++;
    end
  end

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge cfg_clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
    shadow = new();
  endtask

  // stream senders and the monitor that feeds the model
  logic [32:0] stream_queue [ENGINES][$];
  int stream_valid_percent [ENGINES] = '{default: 100};
  bit stream_hold [ENGINES] = '{default: 0};
  longint stream_accepted [ENGINES] = '{default: 0};
  longint stream_limit [ENGINES] = '{default: 64'h7fff_ffff_ffff};
  longint stream_last_accept [ENGINES] = '{default: 0};
  logic [31:0] trig_queue [$];
  int trig_valid_percent = 100;
  bit trig_hold = 0;
  longint trig_accepted = 0;

  always @(posedge clk_core) begin
    for (int s = 0; s < ENGINES; s++) begin
      bit taken;
      taken = hit_valid[s] && hit_ready[s];
      if (taken) begin
        if (stream_queue[s].size() == 0) begin
          fail($sformatf("stream %0d beat taken with an empty queue", s));
        end else begin
          void'(stream_queue[s].pop_front());
        end
        stream_accepted[s]++;
        stream_last_accept[s] = cycle;
        last_progress = cycle;
        if (rst_core_n && bench_started) begin
          model.put_beat(s, hit_data[s], hit_last[s]);
        end
      end
      if (taken || !hit_valid[s]) begin
        if (stream_queue[s].size() > 0 && !stream_hold[s] && stream_accepted[s] < stream_limit[s] &&
            coin(stream_valid_percent[s])) begin
          hit_valid[s] <= 1'b1;
          hit_data[s] <= stream_queue[s][0][31:0];
          hit_last[s] <= stream_queue[s][0][32];
        end else begin
          hit_valid[s] <= 1'b0;
          hit_data[s] <= $urandom;
          hit_last[s] <= 1'($urandom);
        end
      end
    end

    if (trig_valid && trig_ready) begin
      if (trig_queue.size() == 0) begin
        fail("trigger taken with an empty queue");
      end else begin
        void'(trig_queue.pop_front());
      end
      trig_accepted++;
      last_progress = cycle;
      if (rst_core_n && bench_started) begin
        model.put_trigger(trig_number);
      end
    end
    if ((trig_valid && trig_ready) || !trig_valid) begin
      if (trig_queue.size() > 0 && !trig_hold && coin(trig_valid_percent)) begin
        trig_valid <= 1'b1;
        trig_number <= trig_queue[0];
      end else begin
        trig_valid <= 1'b0;
        trig_number <= $urandom;
      end
    end
  end

  function automatic void send_event(roif_event ev);
    for (int s = 0; s < ENGINES; s++) begin
      if (ev.stream_lost[s]) begin
        continue;
      end
      for (int i = 0; i < ev.hits[s].size(); i++) begin
        stream_queue[s].push_back({1'b0, ev.hits[s][i]});
      end
      stream_queue[s].push_back({1'b1, ev.marker_upper[s], ev.trigger[15:0]});
    end
    if (!ev.trigger_lost) begin
      trig_queue.push_back(ev.trigger);
    end
  endfunction

  function automatic bit streams_empty();
    for (int s = 0; s < ENGINES; s++) begin
      if (stream_queue[s].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // roi output: ready pattern, frame scoreboard, gap check
  int roi_ready_percent = 100;
  bit roi_force_low = 0;
  bit roi_hold = 0;
  logic [31:0] roi_hold_data = '0;
  logic roi_hold_last = 1'b0;
  int frames_checked = 0;
  longint records_seen = 0;
  longint triplet_records_seen = 0;
  longint triplet_count_now = 0;
  longint trailers_seen = 0;
  longint triggers_seen = 0;
  longint last_record_cycle = 0;
  longint trailer_cycle [$];
  longint frame_tests [$];
  bit gap_check = 0;
  int gaps = 0;
  longint gap_cycles = 0;
  int frame_index_seen = 0;

  function automatic string record_list(logic [31:0] list [$]);
    string text;
    text = "";
    foreach (list[i]) begin
      if (i >= 8) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %h", list[i])};
    end
    return text;
  endfunction

  function automatic void check_frame();
    roif_frame want;
    logic [31:0] got [$];
    logic [31:0] expect_records [$];
    int last_engine;
    got.delete();
    expect_records.delete();
    if (model.expected.size() == 0) begin
      fail($sformatf("frame with trigger record %h and %0d records not expected", frame_records[0],
                     frame_records.size()));
      return;
    end
    want = model.expected.pop_front();
    frame_tests.push_back(want.tests);
    frames_checked++;
    if (frame_records.size() < 2) begin
      fail($sformatf("frame %0d (trigger %h) has %0d records, expected at least the trigger and the trailer",
                     want.number, want.trigger, frame_records.size()));
      return;
    end
    if (frame_records[0] !== want.trigger) begin
      fail($sformatf("frame %0d trigger record %h, expected %h", want.number, frame_records[0], want.trigger));
    end
    last_engine = 0;
    for (int i = 1; i < frame_records.size() - 1; i++) begin
      int engine;
      engine = int'(frame_records[i][31:30]);
      if (engine < last_engine) begin
        fail($sformatf("frame %0d (trigger %h) record %0d from engine %0d after engine %0d", want.number,
                       want.trigger, i, engine, last_engine));
      end
      last_engine = engine;
      got.push_back(frame_records[i]);
    end
    expect_records = want.records;
    got.sort();
    expect_records.sort();
    if (got != expect_records) begin
      int per_engine_got [ENGINES];
      int per_engine_want [ENGINES];
      logic [31:0] missing [$];
      logic [31:0] extra [$];
      int i;
      int j;
      missing.delete();
      extra.delete();
      foreach (per_engine_got[e]) begin
        per_engine_got[e] = 0;
        per_engine_want[e] = 0;
      end
      foreach (got[k]) begin
        per_engine_got[got[k][31:30]]++;
      end
      foreach (expect_records[k]) begin
        per_engine_want[expect_records[k][31:30]]++;
      end
      i = 0;
      j = 0;
      while (i < got.size() || j < expect_records.size()) begin
        if (j >= expect_records.size() || (i < got.size() && got[i] < expect_records[j])) begin
          extra.push_back(got[i]);
          i++;
        end else if (i >= got.size() || expect_records[j] < got[i]) begin
          missing.push_back(expect_records[j]);
          j++;
        end else begin
          i++;
          j++;
        end
      end
      fail($sformatf("frame %0d (trigger %h) triplet records differ: per engine got %0d %0d %0d %0d, expected %0d %0d %0d %0d; missing%s; unexpected%s",
                     want.number, want.trigger, per_engine_got[0], per_engine_got[1], per_engine_got[2],
                     per_engine_got[3], per_engine_want[0], per_engine_want[1], per_engine_want[2],
                     per_engine_want[3], record_list(missing), record_list(extra)));
    end
    if (frame_records[frame_records.size() - 1] !== want.trailer) begin
      fail($sformatf("frame %0d (trigger %h) trailer %h, expected %h", want.number, want.trigger,
                     frame_records[frame_records.size() - 1], want.trailer));
    end
  endfunction

  always @(posedge clk_core) begin
    if (bench_started && roi_hold && core_low_edges < 2) begin
      if (roi_valid !== 1'b1 || roi_data !== roi_hold_data || roi_last !== roi_hold_last) begin
        fail($sformatf("roi output changed while roi_ready was low (valid %b data %h last %b, held %h %b)",
                       roi_valid, roi_data, roi_last, roi_hold_data, roi_hold_last));
      end
    end
    if (bench_started && gap_check && model.expected.size() > 0 && roi_ready) begin
      gap_cycles++;
    end
    if (bench_started && gap_check && model.expected.size() > 0 && roi_ready && roi_valid !== 1'b1) begin
      gaps++;
      if (gaps <= 5) begin
        fail("no roi record in a cycle with roi_ready high while records are waiting");
      end
    end
    if (bench_started && roi_valid === 1'b1 && roi_ready) begin
      if (frame_records.size() > 0 && !roi_last) begin
        triplet_count_now++;
      end
      if (frame_records.size() == 0) begin
        triggers_seen++;
        if (roi_last) begin
          fail($sformatf("roi_last on the first record of a frame (%h)", roi_data));
        end
      end
      frame_records.push_back(roi_data);
      if (trace_records) begin
        $display("bench: cycle %0d record %h last %b", cycle, roi_data, roi_last);
      end
      records_seen++;
      last_record_cycle = cycle;
      last_progress = cycle;
      if (roi_last) begin
        trailers_seen++;
        triplet_records_seen += frame_records.size() - 2;
        trailer_cycle.push_back(cycle);
        check_frame();
        frame_records.delete();
        frame_index_seen++;
      end
    end
    roi_hold = bench_started && roi_valid === 1'b1 && !roi_ready && core_low_edges == 0;
    roi_hold_data = roi_data;
    roi_hold_last = roi_last;
    roi_ready <= !roi_force_low && coin(roi_ready_percent);
  end

  // RUN hook: the model takes the command at the write handshake, before any beat can follow it
  bit run_hook_armed = 0;
  bit run_hook_fired = 0;
  bit saved_clean = 0;
  int saved_core_resets = 0;
  roif_config saved_loaded;

  function automatic void run_hook();
    saved_clean = model.clean;
    saved_core_resets = core_resets;
    saved_loaded = model.loaded.copy();
    model.run(shadow);
    run_hook_fired = 1;
  endfunction

  // a refused RUN is undone, but a core reset that began after its handshake has cleared clean
  // since, and restoring the flag from before the handshake would undo the reset as well
  function automatic void run_unhook();
    if (core_resets == saved_core_resets) begin
      model.clean = saved_clean;
    end
    model.loaded = saved_loaded.copy();
  endfunction

  // axi master: one transaction at a time; this block drives the channels and counts every response
  bit axi_random_ready = 0;
  bit axi_rready_low = 0;
  bit axi_bready_low = 0;
  int axi_aw_delay = 0;
  int axi_w_delay = 0;
  int axi_ready_percent = 40;
  int b_expected = 0;
  int r_expected = 0;
  longint b_seen = 0;
  longint r_seen = 0;
  longint b_taken = 0;
  longint r_taken = 0;
  logic [1:0] b_responses [$];
  logic [33:0] r_responses [$];
  bit b_hold = 0;
  bit r_hold = 0;
  logic [1:0] b_hold_resp = '0;
  logic [33:0] r_hold_resp = '0;
  longint axi_writes = 0;
  longint axi_reads = 0;
  longint axi_aborted = 0;
  event w_handshake;
  bit aw_request = 0;
  bit w_request = 0;
  bit ar_request = 0;
  bit axi_drop = 0;
  bit aw_seen = 0;
  bit w_seen = 0;
  logic [11:0] aw_addr_next = '0;
  logic [31:0] w_data_next = '0;
  logic [3:0] w_strb_next = '0;
  logic [11:0] ar_addr_next = '0;
  longint write_handshakes = 0;
  longint handshake_cycle = 0;
  longint ar_handshakes = 0;
  longint ar_cycle = 0;
  longint b_cycle = 0;
  longint r_cycle = 0;

  always @(posedge cfg_clk) begin
    if (bench_started && cfg_low_edges < 3) begin
      if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp)) begin
        fail("bvalid or bresp changed while bready was low");
      end
      if (r_hold && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_hold_resp)) begin
        fail("rvalid, rresp or rdata changed while rready was low");
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_seen++;
        if (b_expected == 0) begin
          fail($sformatf("write response %0d without an outstanding write", s_axi_bresp));
        end else begin
          b_expected--;
          b_responses.push_back(s_axi_bresp);
          b_cycle = cycle;
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_seen++;
        if (r_expected == 0) begin
          fail($sformatf("read response %h without an outstanding read", s_axi_rdata));
        end else begin
          r_expected--;
          r_responses.push_back({s_axi_rresp, s_axi_rdata});
          r_cycle = cycle;
        end
      end
    end

    // address and data channels: valid rises on a posted request and falls at its handshake
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_seen = 1;
      s_axi_awvalid <= 1'b0;
    end else if (!s_axi_awvalid && aw_request) begin
      s_axi_awaddr <= aw_addr_next;
      s_axi_awvalid <= 1'b1;
      aw_request = 0;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_seen = 1;
      s_axi_wvalid <= 1'b0;
    end else if (!s_axi_wvalid && w_request) begin
      s_axi_wdata <= w_data_next;
      s_axi_wstrb <= w_strb_next;
      s_axi_wvalid <= 1'b1;
      w_request = 0;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_handshakes++;
      ar_cycle = cycle;
      r_expected++;
      s_axi_arvalid <= 1'b0;
    end else if (!s_axi_arvalid && ar_request) begin
      s_axi_araddr <= ar_addr_next;
      s_axi_arvalid <= 1'b1;
      ar_request = 0;
    end
    if (aw_seen && w_seen) begin
      aw_seen = 0;
      w_seen = 0;
      write_handshakes++;
      handshake_cycle = cycle;
      b_expected++;
      ->w_handshake;
      if (run_hook_armed) begin
        run_hook();
      end
    end
    if (axi_drop) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      aw_request = 0;
      w_request = 0;
      ar_request = 0;
      aw_seen = 0;
      w_seen = 0;
      axi_drop = 0;
    end

    b_hold = bench_started && s_axi_bvalid === 1'b1 && !s_axi_bready && rst_cfg_n;
    b_hold_resp = s_axi_bresp;
    r_hold = bench_started && s_axi_rvalid === 1'b1 && !s_axi_rready && rst_cfg_n;
    r_hold_resp = {s_axi_rresp, s_axi_rdata};
    if (trace_axi) begin
      $display("bench: cfg edge at cycle %0d aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b", cycle, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
               s_axi_rready);
    end
    s_axi_bready <= !axi_bready_low && (!axi_random_ready || coin(axi_ready_percent));
    s_axi_rready <= !axi_rready_low && (!axi_random_ready || coin(axi_ready_percent));
  end

  task automatic axi_access(input bit do_write, input logic [11:0] waddr, input logic [31:0] wdata,
                            input logic [3:0] wstrb, input bit do_read, input logic [11:0] raddr,
                            output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
                            output bit aborted);
    bit write_done;
    bit read_done;
    bit b_done;
    bit r_done;
    bit aw_posted;
    bit w_posted;
    longint writes_at_start;
    longint reads_at_start;
    int waited;
    b_done = !do_write;
    r_done = !do_read;
    write_done = !do_write;
    read_done = !do_read;
    aborted = 0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    waited = 0;
    aw_posted = 0;
    w_posted = 0;
    @(posedge cfg_clk);
    writes_at_start = write_handshakes;
    reads_at_start = ar_handshakes;
    if (do_write) begin
      axi_writes++;
      aw_addr_next = waddr;
      w_data_next = wdata;
      w_strb_next = wstrb;
    end
    if (do_read) begin
      axi_reads++;
      ar_addr_next = raddr;
      ar_request = 1;
    end
    while (!(b_done && r_done)) begin
      if (do_write && !aw_posted && waited >= axi_aw_delay) begin
        aw_request = 1;
        aw_posted = 1;
      end
      if (do_write && !w_posted && waited >= axi_w_delay) begin
        w_request = 1;
        w_posted = 1;
      end
      @(posedge cfg_clk);
      waited++;
      if (write_handshakes > writes_at_start) begin
        write_done = 1;
      end
      if (ar_handshakes > reads_at_start) begin
        read_done = 1;
      end
      if (write_done && !b_done && b_responses.size() > 0) begin
        bresp = b_responses.pop_front();
        b_taken++;
        b_done = 1;
      end
      if (read_done && !r_done && r_responses.size() > 0) begin
        logic [33:0] response;
        response = r_responses.pop_front();
        r_taken++;
        rresp = response[33:32];
        rdata = response[31:0];
        r_done = 1;
      end

      // a transaction that had started when the cfg_clk logic entered reset gets no response; the
      // logic's reset, not the input's, decides, since after a short pulse the logic enters reset
      // only after the input has risen
      if (cfg_logic_reset(cycle)) begin
        if ((do_write && !b_done && (write_done || aw_seen || w_seen)) || (do_read && read_done && !r_done)) begin
          aborted = 1;
          axi_aborted++;
          axi_drop = 1;
          b_expected = 0;
          r_expected = 0;
          b_responses.delete();
          r_responses.delete();
          break;
        end
      end
      if (waited > 3000) begin
        fail($sformatf("axi transaction (write %0d at %h, read %0d at %h) timed out", do_write, waddr,
                       do_read, raddr));
        axi_drop = 1;
        aborted = 1;
        break;
      end
    end
    last_progress = cycle;
    if (trace_records) begin
      $display("bench: cycle %0d axi write %0d %h %h %b -> %0d, read %0d %h -> %h %0d, aborted %0d", cycle, do_write,
               waddr, wdata, wstrb, bresp, do_read, raddr, rdata, rresp, aborted);
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit aborted;
    axi_access(1, addr, data, 4'hF, 0, '0, resp, rresp, rdata, aborted);
    if (aborted) begin
      fail($sformatf("write of %h to %h got no response", data, addr));
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    bit aborted;
    axi_access(0, '0, '0, '0, 1, addr, bresp, resp, data, aborted);
    if (aborted) begin
      fail($sformatf("read of %h got no response", addr));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want,
                              input string what);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== want) begin
      fail($sformatf("%s: write %h to %h gave response %0d, expected %0d", what, data, addr, resp, want));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want_resp || data !== want) begin
      fail($sformatf("%s: read %h gave %h response %0d, expected %h response %0d", what, addr, data, resp,
                     want, want_resp));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("read of %h gave response %0d", addr, resp));
    end
  endtask

  // configuration and run control
  function automatic logic [31:0] register_value(roif_config c, logic [11:0] addr);
    case (addr)
      REG_CIRCLE_TOL: return 32'(c.circle_tol) & 32'h3FFF_FFFF;
      REG_Z_TOL: return 32'(c.z_tol) & 32'h0000_FFFF;
      REG_RADIUS_RATIO: return 32'(c.radius_ratio) & 32'h0000_0FFF;
      REG_OVERLAP_MARGIN: return 32'(c.overlap_margin) & 32'h0000_0FFF;
      REG_EDGE1: return edge_register(c.edge_x[1], c.edge_y[1]);
      REG_EDGE2: return edge_register(c.edge_x[2], c.edge_y[2]);
      REG_EDGE3: return edge_register(c.edge_x[3], c.edge_y[3]);
      default: return '0;
    endcase
  endfunction

  // the value a register takes after a write, as the shadow keeps it
  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    case (addr & 12'hFFC)
      REG_CIRCLE_TOL: shadow.circle_tol = longint'(data[29:0]);
      REG_Z_TOL: shadow.z_tol = int'(data[15:0]);
      REG_RADIUS_RATIO: shadow.radius_ratio = int'(data[11:0]);
      REG_OVERLAP_MARGIN: shadow.overlap_margin = int'(data[11:0]);
      REG_EDGE1: begin
        shadow.edge_x[1] = int'($signed(data[11:0]));
        shadow.edge_y[1] = int'($signed(data[27:16]));
      end
      REG_EDGE2: begin
        shadow.edge_x[2] = int'($signed(data[11:0]));
        shadow.edge_y[2] = int'($signed(data[27:16]));
      end
      REG_EDGE3: begin
        shadow.edge_x[3] = int'($signed(data[11:0]));
        shadow.edge_y[3] = int'($signed(data[27:16]));
      end
      default: ;
    endcase
  endfunction

  logic [11:0] config_registers [7] = '{REG_CIRCLE_TOL, REG_Z_TOL, REG_RADIUS_RATIO, REG_OVERLAP_MARGIN,
                                         REG_EDGE1, REG_EDGE2, REG_EDGE3};
  logic [11:0] counter_registers [7] = '{REG_FRAMES, REG_TRIPLETS, REG_EVENTS_DROPPED, REG_TRIGGERS_DROPPED,
                                          REG_RESYNC, REG_HITS_LAYER3, REG_HITS_OVERFLOW};

  task automatic program_config(roif_config c);
    foreach (config_registers[i]) begin
      logic [31:0] value;
      value = register_value(c, config_registers[i]);
      expect_write(config_registers[i], value, RESP_OKAY, "configuration");
      shadow_write(config_registers[i], value);
    end
  endtask

  task automatic check_config_registers(roif_config c, string what);
    foreach (config_registers[i]) begin
      expect_read(config_registers[i], register_value(c, config_registers[i]), RESP_OKAY, what);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic command_run(input bit must_pass, output logic [1:0] resp);
    ports_closed = 0;
    roi_idle_expected = 0;
    run_hook_fired = 0;
    run_hook_armed = 1;
    axi_write(REG_CONTROL, 32'h1, resp);
    run_hook_armed = 0;
    if (resp !== RESP_OKAY && run_hook_fired) begin
      run_unhook();
    end
    if (must_pass && resp !== RESP_OKAY) begin
      fail($sformatf("RUN refused with response %0d", resp));
    end
  endtask

  task automatic run_block();
    logic [1:0] resp;
    logic [31:0] status;
    command_run(1, resp);
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h right after RUN, expected running", status));
    end
  endtask

  task automatic stop_block();
    logic [1:0] resp;
    logic [31:0] status;
    axi_write(REG_CONTROL, 32'h2, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("STOP gave response %0d", resp));
    end
    fork
      begin
        repeat (2) @(posedge clk_core);
        ports_closed = 1;
      end
    join_none
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS %h right after STOP, expected stopped", status));
    end
  endtask

  task automatic wait_drained(int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[1] === 1'b1 && status[0] === 1'b0) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("block not drained after %0d cycles, STATUS %h", cycle - start, status));
        break;
      end
      repeat (8) @(posedge cfg_clk);
    end
  endtask

  // STATUS polled without a pause; from the first drained read on, nothing may move
  task automatic settled_after_drained(string what);
    logic [31:0] status;
    logic [31:0] first [7];
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[1] === 1'b1 && status[0] === 1'b0) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("%s: block not drained after %0d cycles, STATUS %h", what, cycle - start, status));
        return;
      end
    end
    foreach (counter_registers[i]) begin
      read_register(counter_registers[i], first[i]);
    end
    wait_cycles(300);
    foreach (counter_registers[i]) begin
      logic [31:0] value;
      read_register(counter_registers[i], value);
      if (value !== first[i]) begin
        fail($sformatf("%s: counter at %h moved from %0d to %0d after STATUS read drained", what,
                       counter_registers[i], first[i], value));
      end
    end
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after it read drained and stopped", what, status));
    end
  endtask

  // all queued beats taken, all expected frames out, then a quiet stretch
  task automatic wait_frames(int quiet, longint limit);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk_core);
      if (streams_empty() && trig_queue.size() == 0 && model.expected.size() == 0 && frame_records.size() == 0 &&
          cycle - last_record_cycle >= quiet) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("timed out waiting for frames: beats left %0d %0d %0d %0d, triggers left %0d, frames expected %0d, records in a frame %0d",
                       stream_queue[0].size(), stream_queue[1].size(), stream_queue[2].size(),
                       stream_queue[3].size(), trig_queue.size(), model.expected.size(), frame_records.size()));
        break;
      end
    end
  endtask

  task automatic check_counters(string what);
    longint want [7];
    want[0] = model.frames;
    want[1] = model.triplets;
    want[2] = model.events_dropped;
    want[3] = model.triggers_dropped;
    want[4] = model.resync;
    want[5] = model.hits_layer3;
    want[6] = model.hits_overflow;
    foreach (counter_registers[i]) begin
      logic [31:0] value;
      read_register(counter_registers[i], value);
      if (value !== 32'(want[i])) begin
        fail($sformatf("%s: counter at %h reads %0d, expected %0d", what, counter_registers[i], value, want[i]));
      end
    end
    note($sformatf("%s: counters frames %0d triplets %0d events_dropped %0d triggers_dropped %0d resync %0d layer3 %0d overflow %0d",
                   what, want[0], want[1], want[2], want[3], want[4], want[5], want[6]));
  endtask

  task automatic read_id();
    logic [31:0] id;
    read_register(REG_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:16] !== 16'h524F || id[15:8] !== 8'h01 || id[7:4] !== 4'h0 || lanes < 2 || lanes > 7) begin
      fail($sformatf("ID reads %h", id));
    end
  endtask

  // both resets from time zero, then the common start
  task automatic power_up(int core_cycles, int cfg_cycles);
    // clocks start at time zero, so the first edges come half a period later
    fork
      begin
        #(core_cycles * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(cfg_cycles * 2.0 * period_ns);
        rst_cfg_n = 1'b1;
      end
    join

    // outputs mean nothing until the reset has reached the logic, which after a one-cycle pulse
    // from time zero is only after the input has risen
    while (cycle < 4) begin
      @(posedge clk_core);
    end
    model.reset_core();
    bench_started = 1;
    ports_closed = 1;
    roi_idle_expected = 1;
    repeat (4) @(posedge clk_core);
    read_id();
  endtask

  task automatic start_block(roif_config c);
    program_config(c);
    run_block();
  endtask

  // a first event to absorb the unclean start after a core reset
  task automatic send_opening_event(logic [31:0] number);
    roif_event ev = new(number);
    send_event(ev);
  endtask

  task automatic finish_run();
    logic [31:0] status;
    wait_frames(300, 400000);
    stop_block();
    wait_drained(20000);
    check_counters("end of run");
    if (b_seen != b_taken || r_seen != r_taken || b_expected != 0 || r_expected != 0) begin
      fail($sformatf("axi responses seen %0d/%0d, taken %0d/%0d, outstanding %0d/%0d", b_seen, r_seen, b_taken,
                     r_taken, b_expected, r_expected));
    end
    if (model.faults > 0) begin
      fail($sformatf("%0d model faults, last: %s", model.faults, model.fault_text));
    end
    if (width_faults > 0) begin
      fail($sformatf("%0d model values left their specified width", width_faults));
    end
    if (geo != null && geo.misses > 0) begin
      note($sformatf("%0d generator placements fell back", geo.misses));
    end
  endtask

  // helpers for the tests
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic roif_event plain_event(logic [31:0] number, real mean);
    return geo.random_event(number, mean, 5, 2, 0, 300);
  endfunction

  function automatic void limit_streams(longint offsets [ENGINES]);
    for (int s = 0; s < ENGINES; s++) begin
      stream_limit[s] = stream_accepted[s] + stream_queue[s].size() + offsets[s];
    end
  endfunction

  function automatic void free_streams();
    for (int s = 0; s < ENGINES; s++) begin
      stream_limit[s] = 64'h7fff_ffff_ffff;
    end
  endfunction

  task automatic wait_limits(int limit);
    longint start;
    start = cycle;
    forever begin
      bit reached;
      @(posedge clk_core);
      reached = 1;
      // a stream held behind its marker counts as placed once it has stalled
      for (int s = 0; s < ENGINES; s++) begin
        if (stream_accepted[s] < stream_limit[s] && stream_queue[s].size() > 0 &&
            cycle - stream_last_accept[s] < 200) begin
          reached = 0;
        end
      end
      if (reached) begin
        break;
      end
      if (cycle - start > limit) begin
        fail("streams did not reach their set positions");
        break;
      end
    end
  endtask

  // RUN right after a core reset: refusals are allowed only while the core logic may still be in reset
  task automatic run_after_reset();
    logic [1:0] resp;
    logic [31:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      command_run(0, resp);
      if (resp === RESP_OKAY) begin
        read_status(status);
        if (status[0] !== 1'b1) begin
          fail($sformatf("STATUS %h after an accepted RUN", status));
        end
        return;
      end
      read_status(status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("refused RUN left STATUS %h", status));
      end
      if (attempt >= 2) begin
        fail($sformatf("RUN refused %0d cycles after rst_core_n rose", core_high_edges));
      end
    end
  endtask

  // directed hits of one sector with true triplets at given (inner, middle, outer) indices
  function automatic bit directed_sector(int sector, int inner_count, int middle_count, int outer_count,
                                         int wanted [$][3], sector_hits result, bit must_match = 1);
    for (int attempt = 0; attempt < 60; attempt++) begin
      bit ok;
      for (int l = 0; l < 3; l++) begin
        result.layer_hits[l].delete();
      end
      for (int i = 0; i < inner_count; i++) begin
        result.layer_hits[0].push_back(geo.place(sector, 0, 1, pick(-100, 100), 0.0));
      end
      for (int j = 0; j < middle_count; j++) begin
        result.layer_hits[1].push_back(geo.place(sector, 1, 1, pick(-300, 300), 0.0));
      end
      for (int o = 0; o < outer_count; o++) begin
        result.layer_hits[2].push_back(geo.place(sector, 2, 1, pick(-300, 300), 0.0));
      end
      ok = 1;
      foreach (wanted[t]) begin
        logic [31:0] inner;
        logic [31:0] outer;
        logic [31:0] middle;
        inner = result.layer_hits[0][wanted[t][0]];
        outer = make_hit(2, hit_x(result.layer_hits[2][wanted[t][2]]), hit_y(result.layer_hits[2][wanted[t][2]]),
                         clamp_coord(hit_z(inner) + pick(-150, 150)));
        result.layer_hits[2][wanted[t][2]] = outer;
      end
      foreach (wanted[t]) begin
        logic [31:0] middle;
        if (!geo.middle_between(result.layer_hits[0][wanted[t][0]], result.layer_hits[2][wanted[t][2]], middle)) begin
          ok = 0;
          break;
        end
        if (!geo.interior(hit_x(middle), hit_y(middle), sector) || geo.stream_of(middle) != sector) begin
          ok = 0;
          break;
        end
        result.layer_hits[1][wanted[t][1]] = middle;
      end
      if (ok && must_match) begin
        foreach (wanted[t]) begin
          if (!shadow.is_triplet(result.layer_hits[0][wanted[t][0]], result.layer_hits[1][wanted[t][1]],
                              result.layer_hits[2][wanted[t][2]])) begin
            ok = 0;
          end
        end
      end
      if (ok) begin
        return 1;
      end
    end
    fail($sformatf("could not build the directed hits of sector %0d", sector));
    return 0;
  endfunction

  function automatic roif_event directed_event(logic [31:0] number, int inner_count, int middle_count,
                                               int outer_count, int wanted [$][3]);
    roif_event ev = new(number);
    for (int s = 0; s < ENGINES; s++) begin
      sector_hits h = new();
      void'(directed_sector(s, inner_count, middle_count, outer_count, wanted, h));
      h.append_to(ev, s);
    end
    return ev;
  endfunction

  function automatic void print_throughput();
    int first;
    int last;
    longint tests;
    longint span;
    real rate;
    first = 3;
    last = trailer_cycle.size() - 4;
    if (last <= first + 4) begin
      fail($sformatf("too few frames (%0d) for a measuring window", trailer_cycle.size()));
      return;
    end
    tests = 0;
    for (int i = first + 1; i <= last; i++) begin
      tests += frame_tests[i];
    end
    span = trailer_cycle[last] - trailer_cycle[first];
    rate = real'(tests) / real'(span);
    $display("FIGURE triplet_tests_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.1f", trailer_cycle[first] * period_ns);
    $display("FIGURE window_end_ns %0.1f", trailer_cycle[last] * period_ns);
    note($sformatf("window frames %0d to %0d: %0d tests in %0d cycles, lane utilization %0.1f%%", first + 1,
                   last, tests, span, 100.0 * rate / (4.0 * lanes)));
  endfunction

  // sustained workload
  task automatic test_workload();
    roif_config c;
    int events;
    geo = new(45.0 * (seed % 8) + 3.0, 3);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    $display("FIGURE lanes %0d", lanes);
    start_block(c);
    send_opening_event(32'h7700_0000);
    events = 200;
    for (int k = 1; k <= events; k++) begin
      send_event(geo.random_event(32'h7700_0000 + k, 16.0, 5, 3, 0, 300));
    end
    wait_frames(300, 2000000);
    print_throughput();
    finish_run();
  endtask

  // random ready patterns on every output, records and responses counted once
  bit traffic_done = 0;

  task automatic roi_ready_pattern();
    while (!traffic_done) begin
      case (dice(0, 4))
        0: roi_ready_percent = 50;
        1: roi_ready_percent = 10;
        2: roi_ready_percent = 90;
        3: roi_ready_percent = 30;
        default: begin
          roi_force_low = 1;
          wait_cycles(dice(200, 900));
          roi_force_low = 0;
        end
      endcase
      wait_cycles(dice(100, 600));
    end
    roi_ready_percent = 100;
    roi_force_low = 0;
  endtask

  task automatic counter_reader();
    longint previous_frames;
    longint previous_triplets;
    previous_frames = 0;
    previous_triplets = 0;
    while (!traffic_done) begin
      longint low_frames;
      longint low_triplets;
      logic [31:0] frames_value;
      logic [31:0] triplets_value;
      low_frames = trailers_seen;
      read_register(REG_FRAMES, frames_value);
      if (frames_value < low_frames || frames_value > triggers_seen || frames_value < previous_frames) begin
        fail($sformatf("FRAMES reads %0d, between %0d and %0d expected, last read %0d", frames_value, low_frames,
                       triggers_seen, previous_frames));
      end
      previous_frames = frames_value;
      low_triplets = triplet_count_now;
      read_register(REG_TRIPLETS, triplets_value);
      if (triplets_value < low_triplets || triplets_value > triplet_count_now || triplets_value < previous_triplets) begin
        fail($sformatf("TRIPLETS reads %0d, between %0d and %0d expected, last read %0d", triplets_value,
                       low_triplets, triplet_count_now, previous_triplets));
      end
      previous_triplets = triplets_value;
      repeat (dice(0, 20)) @(posedge cfg_clk);
    end
  endtask

  task automatic test_ready();
    roif_config c;
    geo = new(45.0 * (seed % 8) + 17.0, 3);
    c = geo.settings(60000, 40);
    power_up(12, 8);
    axi_random_ready = 1;
    start_block(c);
    for (int s = 0; s < ENGINES; s++) begin
      stream_valid_percent[s] = 70;
    end
    trig_valid_percent = 50;
    send_opening_event(32'h0BAD_0000);
    for (int k = 1; k <= 24; k++) begin
      send_event(geo.random_event(32'h0BAD_0000 + k, 8.0, 5, 2, 1, 120));
    end
    fork
      roi_ready_pattern();
      counter_reader();
      begin
        wait_frames(300, 300000);
        traffic_done = 1;
      end
    join
    for (int s = 0; s < ENGINES; s++) begin
      stream_valid_percent[s] = 100;
    end
    trig_valid_percent = 100;
    finish_run();
    note($sformatf("%0d write and %0d read responses, all taken once", b_taken, r_taken));
  endtask

  // registers, responses and run control
  task automatic test_axi();
    roif_config c;
    roif_config reset_values;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [1:0] resp;
    logic [31:0] status;
    bit aborted;
    logic [11:0] unmapped [12] = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h05C, 12'h060,
                                   12'h07C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_FRAMES, REG_TRIPLETS, REG_EVENTS_DROPPED,
                                   REG_TRIGGERS_DROPPED, REG_RESYNC, REG_HITS_LAYER3, REG_HITS_OVERFLOW};
    logic [3:0] bad_strobes [6] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE, 4'hB};
    geo = new(45.0 * (seed % 8) + 29.0, 3);
    c = geo.settings(4000, 4);
    reset_values = new();
    power_up(12, 8);

    // reset values
    expect_read(REG_ID, {16'h524F, 8'h01, 4'h0, 4'(lanes)}, RESP_OKAY, "ID");
    expect_read(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL");
    expect_read(REG_STATUS, 32'h2, RESP_OKAY, "STATUS after reset");
    check_config_registers(reset_values, "reset value");
    foreach (counter_registers[i]) begin
      expect_read(counter_registers[i], 32'h0, RESP_OKAY, "counter after reset");
    end

    // unmapped reads, and address bits [1:0]
    foreach (unmapped[i]) begin
      expect_read(unmapped[i] | 12'(pick(0, 3)), 32'h0, RESP_SLVERR, "unmapped read");
    end
    expect_read(REG_ID | 12'h3, {16'h524F, 8'h01, 4'h0, 4'(lanes)}, RESP_OKAY, "ID at offset 3");
    expect_read(REG_STATUS | 12'h1, 32'h2, RESP_OKAY, "STATUS at offset 9");

    // every configuration register, unused bits written as ones
    for (int round = 0; round < 2; round++) begin
      foreach (config_registers[i]) begin
        value = (round == 0) ? 32'hFFFF_FFFF : $urandom;
        expect_write(config_registers[i] | 12'(pick(0, 3)), value, RESP_OKAY, "configuration write");
        shadow_write(config_registers[i], value);
        expect_read(config_registers[i], register_value(shadow, config_registers[i]), RESP_OKAY,
                    "configuration read back");
      end
    end

    // strobes other than all ones change nothing
    foreach (bad_strobes[i]) begin
      axi_access(1, REG_CIRCLE_TOL, $urandom, bad_strobes[i], 0, '0, bresp, rresp, rdata, aborted);
      if (bresp !== RESP_SLVERR) begin
        fail($sformatf("write with strobe %b gave response %0d", bad_strobes[i], bresp));
      end
    end
    check_config_registers(shadow, "after writes with bad strobes");
    axi_access(1, REG_CONTROL, 32'h1, 4'h7, 0, '0, bresp, rresp, rdata, aborted);
    if (bresp !== RESP_SLVERR) begin
      fail($sformatf("RUN with strobe 0111 gave response %0d", bresp));
    end
    expect_read(REG_STATUS, 32'h2, RESP_OKAY, "STATUS after a RUN with a bad strobe");

    // read-only and unmapped writes
    foreach (read_only[i]) begin
      expect_write(read_only[i], $urandom, RESP_SLVERR, "write to a read-only register");
    end
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], $urandom, RESP_SLVERR, "write to an unmapped address");
    end
    expect_read(REG_ID, {16'h524F, 8'h01, 4'h0, 4'(lanes)}, RESP_OKAY, "ID after writes");
    expect_read(REG_STATUS, 32'h2, RESP_OKAY, "STATUS after writes");
    foreach (counter_registers[i]) begin
      expect_read(counter_registers[i], 32'h0, RESP_OKAY, "counter after writes");
    end
    check_config_registers(shadow, "after refused writes");

    // a write and a read of one register in the same cycle: the write goes first
    foreach (config_registers[i]) begin
      value = $urandom;
      axi_access(1, config_registers[i], value, 4'hF, 1, config_registers[i], bresp, rresp, rdata, aborted);
      shadow_write(config_registers[i], value);
      if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || rdata !== register_value(shadow, config_registers[i])) begin
        fail($sformatf("write and read of %h in one cycle: responses %0d %0d, read %h, expected %h",
                       config_registers[i], bresp, rresp, rdata, register_value(shadow, config_registers[i])));
      end
    end
    value = $urandom;
    axi_access(1, REG_Z_TOL, value, 4'hF, 1, REG_RADIUS_RATIO, bresp, rresp, rdata, aborted);
    shadow_write(REG_Z_TOL, value);
    if (bresp !== RESP_OKAY || rdata !== register_value(shadow, REG_RADIUS_RATIO)) begin
      fail("write and read of two registers in one cycle");
    end
    // address and data apart: no response before both are in
    for (int k = 0; k < 4; k++) begin
      value = $urandom;
      axi_aw_delay = (k % 2 == 0) ? 0 : 3 + 4 * k;
      axi_w_delay = (k % 2 == 0) ? 3 + 4 * k : 0;
      axi_write(REG_CIRCLE_TOL, value, resp);
      axi_aw_delay = 0;
      axi_w_delay = 0;
      shadow_write(REG_CIRCLE_TOL, value);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("write with address and data %0d cycles apart gave response %0d", 3 + 4 * k, resp));
      end
      expect_read(REG_CIRCLE_TOL, register_value(shadow, REG_CIRCLE_TOL), RESP_OKAY, "write with split channels");
    end
    axi_access(1, REG_CONTROL, 32'h0, 4'hF, 1, REG_STATUS, bresp, rresp, rdata, aborted);
    if (bresp !== RESP_OKAY || rdata !== 32'h2) begin
      fail($sformatf("CONTROL write of zero with a STATUS read: response %0d, STATUS %h", bresp, rdata));
    end

    // running: configuration and RUN refused, values unchanged
    program_config(c);
    run_block();
    foreach (config_registers[i]) begin
      expect_write(config_registers[i], $urandom, RESP_SLVERR, "configuration write while running");
    end
    check_config_registers(shadow, "after writes while running");
    axi_write(REG_CONTROL, 32'h1, resp);
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("RUN while running gave response %0d", resp));
    end
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h after a refused RUN while running", status));
    end

    // traffic, with layer 3 words on all streams in consecutive cycles
    send_opening_event(32'hA5A5_0100);
    for (int k = 1; k <= 6; k++) begin
      roif_event ev;
      ev = plain_event(32'hA5A5_0100 + k, 6.0);
      if (k % 2 == 0) begin
        for (int s = 0; s < ENGINES; s++) begin
          for (int w = 0; w < 5 + k; w++) begin
            ev.hits[s].push_front({2'd3, 30'(generator_next())});
          end
        end
      end
      send_event(ev);
    end
    wait_frames(200, 100000);
    check_counters("while running");

    // stopped with frames waiting: not drained, so configuration and RUN are refused
    roi_force_low = 1;
    for (int k = 7; k <= 10; k++) begin
      send_event(plain_event(32'hA5A5_0100 + k, 8.0));
    end
    while (!(streams_empty())) begin
      @(posedge clk_core);
    end
    wait_cycles(400);
    stop_block();
    read_status(status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("STATUS %h with frames waiting at the output, expected not drained", status));
    end
    expect_write(REG_Z_TOL, 32'h9, RESP_SLVERR, "configuration write while stopped and not drained");
    axi_write(REG_CONTROL, 32'h1, resp);
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("RUN while not drained gave response %0d", resp));
    end
    check_config_registers(shadow, "after writes while not drained");
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS %h after a refused RUN", status));
    end
    roi_force_low = 0;
    wait_drained(20000);
    c.z_tol = 6;
    program_config(c);
    check_config_registers(shadow, "after writes while drained");
    run_block();
    for (int k = 11; k <= 13; k++) begin
      send_event(plain_event(32'hA5A5_0100 + k, 6.0));
    end
    wait_frames(200, 100000);

    // RUN and STOP together act as STOP
    axi_write(REG_CONTROL, 32'h3, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("CONTROL write of 3 gave response %0d", resp));
    end
    fork
      begin
        repeat (2) @(posedge clk_core);
        ports_closed = 1;
      end
    join_none
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS %h after a write of RUN and STOP", status));
    end
    wait_drained(20000);
    check_counters("stopped");
    expect_write(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL write of zero");
    expect_read(REG_STATUS, 32'h2, RESP_OKAY, "STATUS after a write of zero");

    // during a core reset: STATUS 0x6, counters zero, RUN refused
    fork
      core_reset(200);
    join_none
    while (!(!rst_core_n && core_low_edges >= 4)) begin
      @(posedge clk_core);
    end
    expect_read(REG_STATUS, 32'h6, RESP_OKAY, "STATUS during rst_core_n");
    foreach (counter_registers[i]) begin
      expect_read(counter_registers[i], 32'h0, RESP_OKAY, "counter during rst_core_n");
    end
    axi_write(REG_CONTROL, 32'h1, resp);
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("RUN during rst_core_n gave response %0d", resp));
    end
    if (!rst_core_n) begin
      expect_read(REG_STATUS, 32'h6, RESP_OKAY, "STATUS after RUN during rst_core_n");
    end else begin
      fail("rst_core_n pulse too short for the checks inside it");
    end
    while (!(rst_core_n && core_high_edges >= 4)) begin
      @(posedge clk_core);
    end
    check_config_registers(shadow, "after rst_core_n");
    run_after_reset();
    send_opening_event(32'hA5A5_0200);
    for (int k = 1; k <= 3; k++) begin
      send_event(plain_event(32'hA5A5_0200 + k, 6.0));
    end
    finish_run();
  endtask

  // full layer banks, empty events, inner hits never copied
  task automatic test_overflow();
    roif_config c;
    roif_event ev;
    int wanted [$][3];
    sector_hits h;
    geo = new(45.0 * (seed % 8) + 11.0, 3);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    start_block(c);
    send_opening_event(32'h0F00_0000);

    // empty events, alone and back to back
    for (int k = 1; k <= 3; k++) begin
      ev = new(32'h0F00_0000 + k);
      send_event(ev);
    end

    // 300 inner hits on stream 1: the first 256 are searched
    ev = plain_event(32'h0F00_0004, 4.0);
    ev.hits[1].delete();
    h = new();
    wanted = '{'{10, 0, 0}, '{255, 1, 1}, '{256, 2, 2}};
    void'(directed_sector(1, 300, 3, 3, wanted, h));
    h.append_to(ev, 1);
    send_event(ev);

    // every engine full in the same cycles
    ev = new(32'h0F00_0005);
    for (int s = 0; s < ENGINES; s++) begin
      h = new();
      wanted = '{'{3, 0, 1}, '{259, 1, 0}};
      void'(directed_sector(s, 260, 2, 2, wanted, h));
      for (int i = 0; i < 260; i++) begin
        ev.hits[s].push_back(h.layer_hits[0][i]);
      end
      for (int l = 1; l < 3; l++) begin
        for (int i = 0; i < h.layer_hits[l].size(); i++) begin
          ev.hits[s].push_back(h.layer_hits[l][i]);
        end
      end
    end
    send_event(ev);

    // middle bank of engine 0 full, with no copies of middle hits from stream 1
    ev = plain_event(32'h0F00_0006, 3.0);
    ev.hits[0].delete();
    ev.hits[1].delete();
    h = new();
    wanted = '{'{0, 5, 0}, '{1, 255, 1}, '{0, 260, 1}};
    void'(directed_sector(0, 2, 270, 2, wanted, h));
    h.append_to(ev, 0);
    for (int i = 0; i < 5; i++) begin
      ev.hits[1].push_back(geo.place(1, 0, 0, pick(-200, 200)));
      ev.hits[1].push_back(geo.place(1, 2, 0, pick(-200, 200)));
    end
    send_event(ev);

    // outer bank of engine 3 full, with no outer copies from stream 2
    ev = plain_event(32'h0F00_0007, 3.0);
    ev.hits[2].delete();
    ev.hits[3].delete();
    h = new();
    wanted = '{'{0, 0, 255}, '{1, 1, 257}};
    void'(directed_sector(3, 2, 2, 258, wanted, h));
    h.append_to(ev, 3);
    for (int i = 0; i < 4; i++) begin
      ev.hits[2].push_back(geo.place(2, 0, 0, pick(-200, 200)));
      ev.hits[2].push_back(geo.place(2, 1, 0, pick(-200, 200)));
    end
    send_event(ev);

    // 256 owned inner hits on stream 2 and inner hits of streams 1 and 3 inside both margins
    ev = new(32'h0F00_0008);
    h = new();
    wanted = '{'{255, 0, 0}, '{0, 1, 1}};
    void'(directed_sector(2, 256, 2, 2, wanted, h));
    for (int i = 0; i < 12; i++) begin
      h.layer_hits[0][20 * i + 3] = geo.place(2, 0, 2, pick(-100, 100), 0.0, (i % 2 == 0) ? 2 : 3);
    end
    h.append_to(ev, 2);
    for (int i = 0; i < 12; i++) begin
      ev.hits[1].push_back(geo.place(1, 0, 2, pick(-100, 100), 0.0, 2));
      ev.hits[3].push_back(geo.place(3, 0, 2, pick(-100, 100), 0.0, 3));
    end
    for (int k = 0; k < 2; k++) begin
      int e;
      int owner;
      int other;
      bit made;
      e = (k == 0) ? 2 : 3;
      owner = (k == 0) ? 1 : 3;
      other = 2;
      made = 0;
      for (int attempt = 0; attempt < 200 && !made; attempt++) begin
        logic [31:0] inner;
        logic [31:0] outer;
        logic [31:0] middle;
        int z;
        z = pick(-100, 100);
        inner = geo.place(owner, 0, 2, z, 0.0, e);
        outer = geo.place(other, 2, 2, clamp_coord(z + pick(-100, 100)), 0.0, e);
        if (!geo.middle_between(inner, outer, middle)) begin
          continue;
        end
        if (!geo.near(hit_x(middle), hit_y(middle), e) || !shadow.is_triplet(inner, middle, outer)) begin
          continue;
        end
        if (geo.stream_of(middle) != owner && geo.stream_of(middle) != other) begin
          continue;
        end
        ev.hits[owner].push_back(inner);
        ev.hits[other].push_back(outer);
        ev.hits[geo.stream_of(middle)].push_back(middle);
        made = 1;
      end
      if (!made) begin
        fail("could not build a triplet across an edge");
      end
    end
    ev.hits[0].push_back(geo.place(0, 1, 1, 0));
    send_event(ev);

    // layer 3 words in consecutive cycles on all streams
    ev = plain_event(32'h0F00_0009, 4.0);
    for (int s = 0; s < ENGINES; s++) begin
      for (int w = 0; w < 9; w++) begin
        ev.hits[s].push_front({2'd3, 30'(generator_next())});
        ev.hits[s].push_back({2'd3, 30'(generator_next())});
      end
    end
    send_event(ev);
    for (int k = 10; k <= 12; k++) begin
      ev = new(32'h0F00_0000 + k);
      send_event(ev);
    end
    send_event(plain_event(32'h0F00_000D, 6.0));
    wait_frames(300, 200000);
    if (model.hits_overflow != 44 + 16 + 14 + 2) begin
      fail($sformatf("the overflow events should drop 76 hits, the model counts %0d", model.hits_overflow));
    end

    // STOP with inner hits of stream 0 queued behind copies from stream 1 and a full inner
    // bank in engine 0: once STATUS reads drained, no dropped hit may still be counted
    for (int i = 0; i < 260; i++) begin
      stream_queue[0].push_back({1'b0, geo.place(0, 0, 1, pick(-100, 100), 0.0)});
    end
    while (stream_queue[0].size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    for (int i = 0; i < 60; i++) begin
      stream_queue[0].push_back({1'b0, geo.place(0, 0, 1, pick(-100, 100), 0.0)});
    end
    for (int i = 0; i < 150; i++) begin
      stream_queue[1].push_back({1'b0, geo.place(1, 1, 2, pick(-100, 100), 0.0, 1)});
    end
    wait_cycles(40);
    stop_block();
    settled_after_drained("STOP with a full inner bank in engine 0");
    run_block();
    ev = new(32'h0F00_0020);
    send_event(ev);
    send_event(plain_event(32'h0F00_0021, 4.0));
    wait_frames(300, 200000);
    finish_run();
  endtask

  // lost events, lost triggers, trigger port ahead and behind, STOP in the middle of an event
  task automatic test_align();
    roif_config c;
    roif_event ev;
    longint start [ENGINES];
    logic [31:0] base;
    geo = new(45.0 * (seed % 8) + 7.0, 3);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    start_block(c);
    base = 32'h5A00_0010;
    send_opening_event(base - 1);
    for (int k = 0; k < 4; k++) begin
      send_event(plain_event(base + k, 6.0));
    end

    // the example of the specification: stream 0 loses event 5
    ev = plain_event(base + 4, 6.0);
    send_event(ev);
    ev = plain_event(base + 5, 6.0);
    ev.stream_lost[0] = 1;
    send_event(ev);
    send_event(plain_event(base + 6, 6.0));
    send_event(plain_event(base + 7, 6.0));
    wait_frames(200, 100000);
    check_counters("stream 0 lost an event");

    // a lost trigger number
    send_event(plain_event(base + 8, 6.0));
    ev = plain_event(base + 9, 6.0);
    ev.trigger_lost = 1;
    send_event(ev);
    send_event(plain_event(base + 10, 6.0));

    // streams 1 to 3 lose an event that stream 0 sends
    ev = plain_event(base + 11, 6.0);
    for (int s = 1; s < ENGINES; s++) begin
      ev.stream_lost[s] = 1;
    end
    send_event(ev);
    send_event(plain_event(base + 12, 6.0));
    send_event(plain_event(base + 13, 6.0));

    // two streams lose different events
    ev = plain_event(base + 14, 6.0);
    ev.stream_lost[1] = 1;
    send_event(ev);
    ev = plain_event(base + 15, 6.0);
    ev.stream_lost[2] = 1;
    send_event(ev);
    for (int k = 16; k <= 18; k++) begin
      send_event(plain_event(base + k, 6.0));
    end
    wait_frames(200, 100000);
    check_counters("lost events and triggers");

    // across the wrap of the low 16 bits, stream 3 loses marker 0xFFFF
    for (logic [31:0] n = 32'h0003_FFFC; n <= 32'h0004_0003; n++) begin
      ev = plain_event(n, 5.0);
      if (n == 32'h0003_FFFF) begin
        ev.stream_lost[3] = 1;
      end
      send_event(ev);
    end
    wait_frames(200, 100000);

    // trigger port behind the streams, then ahead of them
    trig_hold = 1;
    for (int k = 0; k < 4; k++) begin
      send_event(plain_event(32'h0006_0000 + k, 5.0));
    end
    wait_cycles(600);
    trig_hold = 0;
    wait_frames(200, 100000);
    for (int s = 0; s < ENGINES; s++) begin
      stream_hold[s] = 1;
    end
    for (int k = 4; k < 24; k++) begin
      send_event(plain_event(32'h0006_0000 + k, 3.0));
    end
    wait_cycles(300);
    if (trig_queue.size() > 4) begin
      fail($sformatf("trigger port took %0d numbers ahead of the streams, expected at least 16", 20 - trig_queue.size()));
    end
    note($sformatf("trigger port took %0d numbers ahead of the streams", 20 - trig_queue.size()));
    for (int s = 0; s < ENGINES; s++) begin
      stream_hold[s] = 0;
    end
    wait_frames(200, 100000);
    check_counters("trigger port ahead and behind");

    // STOP while every stream is inside one long event; the RUN after it drops that event
    for (int s = 0; s < ENGINES; s++) begin
      stream_valid_percent[s] = 30;
      start[s] = stream_accepted[s];
    end
    ev = new(32'h0007_0000);
    for (int s = 0; s < ENGINES; s++) begin
      for (int i = 0; i < 150; i++) begin
        ev.hits[s].push_back(geo.place(s, i % 3, 1, pick(-200, 200)));
      end
    end
    send_event(ev);
    send_event(plain_event(32'h0007_0001, 6.0));
    send_event(plain_event(32'h0007_0002, 6.0));
    forever begin
      bit all_inside;
      @(posedge clk_core);
      all_inside = 1;
      for (int s = 0; s < ENGINES; s++) begin
        if (stream_accepted[s] < start[s] + 20) begin
          all_inside = 0;
        end
      end
      if (all_inside) begin
        break;
      end
    end
    stop_block();
    for (int s = 0; s < ENGINES; s++) begin
      if (stream_accepted[s] >= start[s] + 150) begin
        fail($sformatf("stream %0d finished the long event before STOP acted", s));
      end
    end
    wait_drained(20000);
    c.z_tol = 6;
    c.circle_tol = 5000;
    program_config(c);
    for (int s = 0; s < ENGINES; s++) begin
      stream_valid_percent[s] = 100;
    end
    run_block();
    send_event(plain_event(32'h0007_0003, 6.0));
    finish_run();
  endtask

  // rst_core_n alone in mid-traffic
  task automatic test_core_reset();
    roif_config c;
    roif_event ev;
    roif_event events [$];
    longint offsets [ENGINES];
    logic [31:0] status;
    logic [31:0] frames_before;
    logic [31:0] status_before;
    geo = new(45.0 * (seed % 8) + 23.0, 3);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    start_block(c);
    send_opening_event(32'h00C0_0000);
    for (int k = 1; k <= 3; k++) begin
      send_event(plain_event(32'h00C0_0000 + k, 6.0));
    end
    wait_frames(100, 100000);

    // streams at different events: stream 0 into event n+1, stream 1 inside event n,
    // stream 2 held at its marker of n, stream 3 into n+1; triggers n and n+1 queued
    events.delete();
    events.push_back(plain_event(32'h00C0_0040, 6.0));
    while (events[0].hits[1].size() < 100) begin
      events[0].hits[1].push_back(geo.place(1, pick(0, 2), 0, pick(-200, 200)));
    end
    events.push_back(plain_event(32'h00C0_0041, 6.0));
    for (int s = 0; s < ENGINES; s++) begin
      while (events[1].hits[s].size() < 8) begin
        events[1].hits[s].push_back(geo.place(s, 0, 0, pick(-200, 200)));
      end
    end
    offsets[0] = events[0].hits[0].size() + 1 + 5;
    offsets[1] = 40;
    offsets[2] = events[0].hits[2].size() + 1;
    offsets[3] = events[0].hits[3].size() + 1 + 3;
    limit_streams(offsets);
    foreach (events[i]) begin
      send_event(events[i]);
    end
    for (int k = 2; k <= 6; k++) begin
      send_event(plain_event(32'h00C0_0040 + k, 6.0));
    end
    wait_limits(20000);
    wait_cycles(30);
    fork
      core_reset(12);
    join_none
    while (!(!rst_core_n && core_low_edges >= 4)) begin
      @(posedge clk_core);
    end
    expect_read(REG_STATUS, 32'h6, RESP_OKAY, "STATUS during rst_core_n");
    while (!(rst_core_n && core_high_edges >= 2)) begin
      @(posedge clk_core);
    end
    run_after_reset();
    free_streams();

    // the trigger numbers taken before the reset are gone, so the block waits for newer ones
    for (int k = 7; k <= 9; k++) begin
      send_event(plain_event(32'h00C0_0040 + k, 6.0));
    end
    wait_frames(200, 100000);
    check_counters("after rst_core_n with the streams at different events");

    // event m partly accepted before the reset, its trigger after it
    trig_hold = 1;
    events.delete();
    for (int k = 0; k < 3; k++) begin
      events.push_back(plain_event(32'h00C0_0080 + k, 6.0));
      for (int s = 0; s < ENGINES; s++) begin
        while (events[k].hits[s].size() < 4) begin
          events[k].hits[s].push_back(geo.place(s, 1, 1, pick(-200, 200)));
        end
      end
    end
    for (int s = 0; s < ENGINES; s++) begin
      offsets[s] = events[0].hits[s].size() / 2;
    end
    limit_streams(offsets);
    foreach (events[i]) begin
      send_event(events[i]);
    end
    wait_limits(20000);
    wait_cycles(10);

    // a status read that overlaps the start of the reset returns each bit as before or as during it
    read_register(REG_FRAMES, frames_before);
    read_status(status_before);
    fork
      begin
        logic [31:0] value;
        read_status(value);
        if ((value & ~(status_before | 32'h6)) != 0) begin
          fail($sformatf("STATUS %h at the start of rst_core_n, %h before it", value, status_before));
        end
        read_register(REG_FRAMES, value);
        if ((value & ~frames_before) != 0) begin
          fail($sformatf("FRAMES %h at the start of rst_core_n, %h before it", value, frames_before));
        end
      end
      begin
        wait_cycles(4);
        core_reset(8);
      end
    join
    while (!(rst_core_n && core_high_edges >= 2)) begin
      @(posedge clk_core);
    end
    run_after_reset();
    free_streams();
    trig_hold = 0;
    wait_frames(200, 100000);
    if (model.events_dropped != 1 || model.triggers_dropped != 1 || model.frames != 2) begin
      fail($sformatf("model after a partly received event: %0d dropped, %0d triggers dropped, %0d frames",
                     model.events_dropped, model.triggers_dropped, model.frames));
    end
    check_counters("event partly received before rst_core_n");

    // reset while a frame leaves, with beats and a trigger waiting; RUN and the
    // port accesses come in the first cycles after the reset ends
    roi_ready_percent = 20;
    for (int k = 0; k < 6; k++) begin
      send_event(geo.random_event(32'h00C0_00A0 + k, 8.0, 5, 3, 1, 60));
    end
    while (!(frame_records.size() > 3 || cycle > cycle_limit)) begin
      @(posedge clk_core);
    end
    core_reset(6);
    while (!(rst_core_n && core_high_edges >= 2)) begin
      @(posedge clk_core);
    end
    run_after_reset();
    roi_ready_percent = 100;
    send_opening_event(32'h00C0_00B0);
    send_event(plain_event(32'h00C0_00B1, 6.0));
    finish_run();
  endtask

  // rst_cfg_n alone in mid-traffic

  task automatic test_cfg_reset();
    roif_config c;
    roif_config reset_values;
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] status;
    bit aborted;
    geo = new(45.0 * (seed % 8) + 31.0, 3);
    c = geo.settings(4000, 4);
    reset_values = new();
    power_up(12, 8);
    start_block(c);
    for (int s = 0; s < ENGINES; s++) begin
      stream_valid_percent[s] = 60;
    end
    send_opening_event(32'hCF00_0000);
    for (int k = 1; k <= 12; k++) begin
      send_event(plain_event(32'hCF00_0000 + k, 6.0));
    end
    while (!(frames_checked >= 2)) begin
      @(posedge clk_core);
    end

    // a read whose response is held back is ended by the reset without a response
    axi_rready_low = 1;
    fork
      begin
        logic [31:0] data;
        logic [1:0] bresp;
        logic [1:0] rresp;
        axi_access(0, '0, '0, '0, 1, REG_TRIPLETS, bresp, rresp, data, aborted);
      end
      begin
        while (!(r_expected > 0)) begin
          @(posedge clk_core);
        end
        wait_cycles(6);
        cfg_reset(6);
      end
    join
    axi_rready_low = 0;
    if (!aborted) begin
      fail("a read in progress at rst_cfg_n got a response");
    end

    // so is a write whose response is held back
    axi_bready_low = 1;
    fork
      begin
        logic [31:0] data;
        logic [1:0] bresp;
        logic [1:0] rresp;
        axi_access(1, REG_Z_TOL, 32'h1234, 4'hF, 0, '0, bresp, rresp, data, aborted);
      end
      begin
        while (!(b_expected > 0)) begin
          @(posedge clk_core);
        end
        wait_cycles(6);
        cfg_reset(4);
      end
    join
    axi_bready_low = 0;
    if (!aborted) begin
      fail("a write in progress at rst_cfg_n got a response");
    end

    // a read waiting through the reset is served in the first cycle after it
    fork
      cfg_reset(5);
      begin
        while (!(!rst_cfg_n && cfg_low_edges >= 3)) begin
          @(posedge clk_core);
        end
        expect_read(REG_OVERLAP_MARGIN, 32'h0, RESP_OKAY, "first read after rst_cfg_n");
      end
    join
    check_config_registers(reset_values, "after rst_cfg_n");
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h after rst_cfg_n, expected still running", status));
    end
    expect_write(REG_Z_TOL, 32'h5, RESP_SLVERR, "configuration write while running after rst_cfg_n");
    wait_frames(200, 100000);
    check_counters("traffic through rst_cfg_n");

    // a later RUN loads the registers as they are then
    stop_block();
    wait_drained(20000);
    run_block();
    for (int s = 0; s < ENGINES; s++) begin
      stream_valid_percent[s] = 100;
    end
    for (int k = 20; k <= 23; k++) begin
      send_event(plain_event(32'hCF00_0000 + k, 6.0));
    end
    wait_frames(200, 100000);
    stop_block();
    wait_drained(20000);

    // stopped: a write waiting through the reset is accepted right after it
    fork
      cfg_reset(4);
      begin
        while (!(!rst_cfg_n && cfg_low_edges >= 3)) begin
          @(posedge clk_core);
        end
        expect_write(REG_Z_TOL, 32'h7, RESP_OKAY, "first write after rst_cfg_n");
        shadow_write(REG_Z_TOL, 32'h7);
      end
    join
    expect_read(REG_Z_TOL, 32'h7, RESP_OKAY, "Z_TOL after the first write");
    program_config(c);
    run_block();
    for (int k = 30; k <= 33; k++) begin
      send_event(plain_event(32'hCF00_0000 + k, 6.0));
    end
    finish_run();
  endtask

  // reset length in cycles of the reset's own clock; the specified minimum unless a run asks for another
  int reset_length = 4;

  // both resets at their minimum length, and resets in each cycle of a RUN transfer
  task automatic transfer_reset(bit core, int offset);
    logic [1:0] resp;
    logic [31:0] status;
    bit aborted;
    bit acted;
    longint reset_cycle;
    logic [31:0] number;
    handshake_cycle = -1;
    reset_cycle = 0;
    fork
      begin
        logic [31:0] rdata;
        logic [1:0] rresp;
        run_hook_fired = 0;
        run_hook_armed = 1;
        ports_closed = 0;
        roi_idle_expected = 0;
        axi_access(1, REG_CONTROL, 32'h1, 4'hF, 0, '0, resp, rresp, rdata, aborted);
        run_hook_armed = 0;
      end
      begin
        repeat (offset) @(posedge clk_core);
        reset_cycle = cycle;
        if (core) begin
          core_reset(reset_length);
        end else begin
          cfg_reset(reset_length);
        end
      end
    join
    while (!(rst_core_n && rst_cfg_n && core_high_edges >= 4)) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge cfg_clk);
    read_status(status);
    acted = status[0];
    if (!aborted && resp === RESP_SLVERR && acted) begin
      fail($sformatf("RUN refused but running (reset of %s at offset %0d)", core ? "clk_core" : "cfg_clk", offset));
    end
    if (!core && !aborted && resp === RESP_OKAY && !acted) begin
      fail($sformatf("RUN accepted but not running after rst_cfg_n at offset %0d", offset));
    end
    if (run_hook_fired && !acted && !core) begin
      run_unhook();
    end
    if (aborted) begin
      note($sformatf("reset of %s from cycle %0d, write handshake at %0d: no response, running %0d",
                     core ? "clk_core" : "cfg_clk", reset_cycle, handshake_cycle, acted));
    end else begin
      note($sformatf("reset of %s from cycle %0d, write handshake at %0d: response %0d, running %0d",
                     core ? "clk_core" : "cfg_clk", reset_cycle, handshake_cycle, resp, acted));
    end
    if (!acted) begin
      if (core) begin
        ports_closed = 1;
      end
      run_after_reset();
    end
    number = 32'h0800_0000 + 16 * offset + (core ? 8 : 0);
    if (core) begin
      send_opening_event(number);
    end
    send_event(plain_event(number + 1, 4.0));
    wait_frames(50, 50000);
    stop_block();
    wait_drained(20000);
  endtask

  task automatic test_reset_min();
    roif_config reset_values;
    roif_config c;
    reset_values = new();
    geo = new(45.0 * (seed % 8) + 37.0, 3);
    c = geo.settings(4000, 4);
    if (!$value$plusargs("reset_cycles=%d", reset_length)) begin
      reset_length = 4;
    end
    note($sformatf("resets of %0d cycles", reset_length));

    // from the random start state, both resets at their minimum together
    note("both resets from the start");
    power_up(reset_length, reset_length);
    expect_read(REG_STATUS, 32'h2, RESP_OKAY, "STATUS after the shortest resets");
    check_config_registers(reset_values, "after the shortest resets");
    foreach (counter_registers[i]) begin
      expect_read(counter_registers[i], 32'h0, RESP_OKAY, "counter after the shortest resets");
    end
    run_block();
    send_opening_event(32'h0800_1000);
    send_event(plain_event(32'h0800_1001, 5.0));
    wait_frames(50, 50000);
    stop_block();
    wait_drained(20000);
    start_block(c);
    for (int k = 2; k <= 4; k++) begin
      send_event(plain_event(32'h0800_1000 + k, 5.0));
    end
    while (!(frames_checked >= 2)) begin
      @(posedge clk_core);
    end

    // rst_core_n alone at its minimum in mid-traffic
    note("rst_core_n alone in mid-traffic");
    core_reset(reset_length);
    while (!(rst_core_n && core_high_edges >= 2)) begin
      @(posedge clk_core);
    end
    run_after_reset();
    send_opening_event(32'h0800_1010);
    send_event(plain_event(32'h0800_1011, 5.0));
    send_event(plain_event(32'h0800_1012, 5.0));
    while (!(frames_checked >= 3)) begin
      @(posedge clk_core);
    end

    // rst_cfg_n alone at its minimum in mid-traffic
    note("rst_cfg_n alone in mid-traffic");
    cfg_reset(reset_length);
    check_config_registers(reset_values, "after the shortest rst_cfg_n");
    wait_frames(50, 50000);

    // both at their minimum, cfg_clk's released later
    note("both resets together in mid-traffic");
    send_event(plain_event(32'h0800_1013, 5.0));
    fork
      core_reset(reset_length);
      cfg_reset(reset_length);
    join
    while (!(rst_core_n && core_high_edges >= 2)) begin
      @(posedge clk_core);
    end
    check_config_registers(reset_values, "after both shortest resets");
    run_after_reset();
    send_opening_event(32'h0800_1020);
    send_event(plain_event(32'h0800_1021, 5.0));
    wait_frames(50, 50000);
    check_counters("after both shortest resets");
    stop_block();
    wait_drained(20000);

    // a reset in each cycle of the RUN command on its way to clk_core, from before its
    // write handshake to after its response
    note("resets in each cycle of a RUN transfer");
    for (int offset = 0; offset < 14; offset++) begin
      transfer_reset(0, offset);
    end
    for (int offset = 0; offset < 14; offset++) begin
      transfer_reset(1, offset);
    end
    run_block();
    send_event(plain_event(32'h0800_1030, 5.0));
    finish_run();
  endtask

  // RUN around the start of a core reset. The ports show the run state only where the reset
  // leaves time for it, so a handshake inside the reset must get SLVERR, one clear of it OKAY and
  // running, and one near its start either, with SLVERR leaving the ports closed
  localparam int RUN_RESPONSE_BOUND = 16;
  localparam int RUN_LEAD = 6;
  localparam int RUN_RESET_CYCLES = 48;
  longint run_lead = 0;
  bit port_watch = 0;
  bit port_opened = 0;
  int run_outcomes [3][2];

  always @(posedge clk_core) begin
    if (port_watch && (hit_ready !== '0 || trig_ready !== 1'b0)) begin
      port_opened = 1;
    end
  end

  // RUN with a STATUS read behind it, so the read returns the state after the write
  task automatic run_with_status(output logic [1:0] bresp, output logic [31:0] status);
    logic [1:0] rresp;
    bit aborted;
    ports_closed = 0;
    roi_idle_expected = 0;
    run_hook_fired = 0;
    run_hook_armed = 1;
    axi_access(1, REG_CONTROL, 32'h1, 4'hF, 1, REG_STATUS, bresp, rresp, status, aborted);
    run_hook_armed = 0;
    if (bresp !== RESP_OKAY && run_hook_fired) begin
      run_unhook();
    end
    if (aborted || rresp !== RESP_OKAY) begin
      fail($sformatf("RUN with a STATUS read: aborted %0d, read response %0d", aborted, rresp));
    end
  endtask

  task automatic run_at_reset(int offset, int phase);
    logic [1:0] bresp;
    logic [31:0] status;
    longint start;
    longint before_fall;
    longint entry;
    longint latency;
    int placed;
    int kind;
    string after_edge;
    string kinds [3] = '{"in reset at the handshake", "out of reset through the STATUS read", "reset starts in between"};
    @(posedge cfg_clk);
    start = cycle;
    port_opened = 0;
    fork
      begin
        repeat (RUN_LEAD) @(posedge cfg_clk);
        port_watch = 1;
        run_with_status(bresp, status);
      end
      begin
        repeat (int'(run_lead / 2) - offset) @(posedge cfg_clk);
        if (phase == 1) begin
          @(posedge clk_core);
        end
        #(period_ns * 0.3);
        rst_core_n = 1'b0;
        repeat (RUN_RESET_CYCLES) @(posedge clk_core);
        #(period_ns * 0.3);
        rst_core_n = 1'b1;
      end
    join
    while (!(rst_core_n && core_high_edges >= 3)) begin
      @(posedge clk_core);
    end
    port_watch = 0;

    before_fall = core_fall_edge - (core_fall_edge % 2);
    entry = core_fall_edge + 2;
    placed = int'((handshake_cycle - before_fall) / 2);
    latency = (b_cycle - handshake_cycle) / 2;
    if (placed != offset || handshake_cycle < start) begin
      fail($sformatf("RUN placed at offset %0d instead of %0d", placed, offset));
    end
    if (latency > RUN_RESPONSE_BOUND) begin
      fail($sformatf("RUN response %0d cfg_clk cycles after the write handshake, bound %0d", latency,
                     RUN_RESPONSE_BOUND));
    end
    if (core_logic_reset(handshake_cycle)) begin
      kind = 0;
    end else if (r_cycle <= entry) begin
      kind = 1;
    end else begin
      kind = 2;
    end
    run_outcomes[kind][bresp === RESP_OKAY ? 0 : 1]++;
    after_edge = "the edge between";
    if (phase == 0) begin
      after_edge = "a cfg_clk edge";
    end
    note($sformatf("RUN at offset %0d, fall after edge %0d (%s): handshake at edge %0d, logic in reset from edge %0d, response %0d after %0d cfg_clk cycles, STATUS %h, ports opened %0d; %s",
                   offset, core_fall_edge, after_edge, handshake_cycle,
                   entry, bresp, latency, status, port_opened, kinds[kind]));

    // what the specification fixes for each placement
    if (kind == 0 && bresp !== RESP_SLVERR) begin
      fail($sformatf("RUN at offset %0d answered %0d with the clk_core logic in reset from its handshake", offset,
                     bresp));
    end
    if (kind == 1 && (bresp !== RESP_OKAY || status[0] !== 1'b1)) begin
      fail($sformatf("RUN at offset %0d answered %0d, STATUS %h, with the clk_core logic out of reset", offset, bresp,
                     status));
    end
    if (bresp === RESP_SLVERR && (status[0] !== 1'b0 || port_opened)) begin
      fail($sformatf("RUN at offset %0d refused, but STATUS %h and ports opened %0d", offset, status, port_opened));
    end
    if (bresp !== RESP_OKAY && bresp !== RESP_SLVERR) begin
      fail($sformatf("RUN at offset %0d answered %b", offset, bresp));
    end

    // stopped after the reset, and started again
    ports_closed = 1;
    expect_read(REG_STATUS, 32'h2, RESP_OKAY, "STATUS after the core reset");
    run_after_reset();
    send_opening_event(32'h0900_0000 + 32'(64 * phase + 4 * (offset + 4)));
    send_event(plain_event(32'h0900_0001 + 32'(64 * phase + 4 * (offset + 4)), 4.0));
    wait_frames(50, 50000);
    stop_block();
    wait_drained(20000);
  endtask

  task automatic test_run_reset();
    roif_config c;
    logic [1:0] bresp;
    logic [31:0] status;
    longint start;
    geo = new(45.0 * (seed % 8) + 41.0, 3);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    program_config(c);

    // lead from the start of a write to its handshake, from an ordinary RUN
    @(posedge cfg_clk);
    start = cycle;
    repeat (RUN_LEAD) @(posedge cfg_clk);
    run_with_status(bresp, status);
    run_lead = handshake_cycle - start;
    if (bresp !== RESP_OKAY || status[0] !== 1'b1) begin
      fail($sformatf("RUN out of reset answered %0d, STATUS %h", bresp, status));
    end
    note($sformatf("write handshake %0d clk_core edges after the start, response after %0d cfg_clk cycles", run_lead,
                   (b_cycle - handshake_cycle) / 2));
    stop_block();
    wait_drained(20000);

    foreach (run_outcomes[k, r]) begin
      run_outcomes[k][r] = 0;
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        run_at_reset(offset, phase);
      end
    end
    note($sformatf("OKAY/SLVERR: in reset at the handshake %0d/%0d, out of reset through the read %0d/%0d, reset in between %0d/%0d",
                   run_outcomes[0][0], run_outcomes[0][1], run_outcomes[1][0], run_outcomes[1][1], run_outcomes[2][0],
                   run_outcomes[2][1]));
    run_block();
    send_event(plain_event(32'h0900_0100, 4.0));
    finish_run();
  endtask

  // accesses presented in the first cycle in which a reset has ended at the logic
  localparam int FIRST_ACCESS_BOUND = 4;
  localparam int FIRST_BEAT_BOUND = 32;
  bit take_watch = 0;
  longint first_hit_take [ENGINES];
  longint first_trig_take = -1;
  longint first_hit_valid [ENGINES];
  longint first_trig_valid = -1;

  always @(posedge clk_core) begin
    if (bench_started && core_logic_reset(cycle) && (hit_ready !== '0 || trig_ready !== 1'b0 || roi_valid !== 1'b0)) begin
      fail($sformatf("core port open with the clk_core logic in reset (hit_ready %b trig_ready %b roi_valid %b)",
                     hit_ready, trig_ready, roi_valid));
    end
    if (take_watch) begin
      for (int s = 0; s < ENGINES; s++) begin
        if (hit_valid[s] && first_hit_valid[s] < 0) begin
          first_hit_valid[s] = cycle;
        end
        if (hit_valid[s] && hit_ready[s] && first_hit_take[s] < 0) begin
          first_hit_take[s] = cycle;
        end
      end
      if (trig_valid && first_trig_valid < 0) begin
        first_trig_valid = cycle;
      end
      if (trig_valid && trig_ready && first_trig_take < 0) begin
        first_trig_take = cycle;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (bench_started && cfg_logic_reset(cycle) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 ||
        s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("axi ready or response valid with the cfg_clk logic in reset");
    end
  end

  // a write and a read posted between edges, so that valid rises on the next cfg_clk edge
  task automatic posted_access(input logic [11:0] waddr, input logic [31:0] wdata, input logic [11:0] raddr,
                               output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
                               output longint write_edge, output longint read_edge);
    longint writes_at_start;
    longint reads_at_start;
    bit b_done;
    bit r_done;
    writes_at_start = write_handshakes;
    reads_at_start = ar_handshakes;
    axi_writes++;
    axi_reads++;
    aw_addr_next = waddr;
    w_data_next = wdata;
    w_strb_next = 4'hF;
    ar_addr_next = raddr;
    aw_request = 1;
    w_request = 1;
    ar_request = 1;
    write_edge = -1;
    read_edge = -1;
    b_done = 0;
    r_done = 0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    for (int waited = 0; waited < 200 && !(b_done && r_done); waited++) begin
      @(posedge cfg_clk);
      #(period_ns * 0.1);
      if (write_edge < 0 && write_handshakes > writes_at_start) begin
        write_edge = handshake_cycle;
        if (run_hook_armed) begin
          ports_closed = 0;
          roi_idle_expected = 0;
        end
      end
      if (read_edge < 0 && ar_handshakes > reads_at_start) begin
        read_edge = ar_cycle;
      end
      if (write_edge >= 0 && !b_done && b_responses.size() > 0) begin
        bresp = b_responses.pop_front();
        b_taken++;
        b_done = 1;
      end
      if (read_edge >= 0 && !r_done && r_responses.size() > 0) begin
        logic [33:0] response;
        response = r_responses.pop_front();
        r_taken++;
        rresp = response[33:32];
        rdata = response[31:0];
        r_done = 1;
      end
    end
    if (!(b_done && r_done)) begin
      fail($sformatf("write to %h and read of %h posted together got no responses", waddr, raddr));
    end
  endtask

  // rst_cfg_n alone, then a configuration write and a read of the same register
  task automatic first_cfg_access(bit running, logic [31:0] value);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint write_edge;
    longint read_edge;
    longint release_edge;
    string state;
    state = "stopped";
    if (running) begin
      state = "running";
    end
    fork
      cfg_reset(5);
    join_none
    @(negedge rst_cfg_n);
    @(posedge rst_cfg_n);
    @(posedge cfg_clk);
    #(period_ns * 0.3);
    release_edge = cfg_rise_edge + 4;
    posted_access(REG_Z_TOL, value, REG_Z_TOL, bresp, rresp, rdata, write_edge, read_edge);
    note($sformatf("rst_cfg_n (%s): logic out of reset from edge %0d, write taken at edge %0d with response %0d, read taken at edge %0d with %h response %0d",
                   state, release_edge, write_edge, bresp, read_edge, rdata, rresp));
    if (write_edge <= release_edge || read_edge <= release_edge) begin
      fail($sformatf("axi access taken at edge %0d or %0d with the cfg_clk logic in reset up to edge %0d", write_edge,
                     read_edge, release_edge));
    end
    if (write_edge > release_edge + 2 * FIRST_ACCESS_BOUND || read_edge > release_edge + 2 * FIRST_ACCESS_BOUND) begin
      fail($sformatf("axi access presented from edge %0d taken only at edge %0d and %0d", release_edge, write_edge,
                     read_edge));
    end
    if (running) begin
      if (bresp !== RESP_SLVERR || rresp !== RESP_OKAY || rdata !== 32'h0) begin
        fail($sformatf("first write while running: response %0d, read %h response %0d, expected SLVERR and the reset value",
                       bresp, rdata, rresp));
      end
    end else begin
      shadow_write(REG_Z_TOL, value);
      if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || rdata !== register_value(shadow, REG_Z_TOL)) begin
        fail($sformatf("first write while stopped: response %0d, read %h response %0d, expected OKAY and %h", bresp,
                       rdata, rresp, register_value(shadow, REG_Z_TOL)));
      end
    end
  endtask

  // rst_core_n alone, then RUN with a STATUS read, a beat on every stream and a trigger, each
  // presented in the first cycle of its own clock in which the clk_core logic is out of reset
  task automatic first_core_access(int phase, logic [31:0] number);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint write_edge;
    longint read_edge;
    longint release_edge;
    string after_edge;
    after_edge = "the edge between";
    if (phase == 0) begin
      after_edge = "a cfg_clk edge";
    end
    for (int s = 0; s < ENGINES; s++) begin
      stream_hold[s] = 1;
      first_hit_take[s] = -1;
      first_hit_valid[s] = -1;
    end
    trig_hold = 1;
    first_trig_take = -1;
    first_trig_valid = -1;
    @(posedge cfg_clk);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (6 + phase) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    send_event(plain_event(number, 4.0));
    send_event(plain_event(number + 1, 4.0));
    @(posedge clk_core);
    release_edge = core_rise_edge + 2;
    #(period_ns * 0.3);
    take_watch = 1;
    for (int s = 0; s < ENGINES; s++) begin
      stream_hold[s] = 0;
    end
    trig_hold = 0;
    ports_closed = 1;
    run_hook_fired = 0;
    run_hook_armed = 1;
    posted_access(REG_CONTROL, 32'h1, REG_STATUS, bresp, rresp, rdata, write_edge, read_edge);
    run_hook_armed = 0;
    if (bresp !== RESP_OKAY && run_hook_fired) begin
      run_unhook();
    end
    while (!(first_trig_take >= 0 && first_hit_take[0] >= 0 && first_hit_take[1] >= 0 && first_hit_take[2] >= 0 &&
             first_hit_take[3] >= 0) && cycle < b_cycle + 4 * FIRST_BEAT_BOUND) begin
      @(posedge clk_core);
    end
    take_watch = 0;
    note($sformatf("rst_core_n (release after %s): logic out of reset from edge %0d, RUN taken at edge %0d with response %0d at edge %0d, STATUS %h; first beats taken at edges %0d %0d %0d %0d, trigger at %0d",
                   after_edge, release_edge, write_edge, bresp, b_cycle, rdata,
                   first_hit_take[0], first_hit_take[1], first_hit_take[2], first_hit_take[3], first_trig_take));
    if (write_edge <= release_edge || write_edge > release_edge + 2 * FIRST_ACCESS_BOUND) begin
      fail($sformatf("RUN presented in the first cycle after edge %0d taken at edge %0d", release_edge, write_edge));
    end
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || rdata[0] !== 1'b1 || rdata[2] !== 1'b0) begin
      fail($sformatf("first RUN after rst_core_n: response %0d, STATUS %h response %0d, expected OKAY and running",
                     bresp, rdata, rresp));
    end
    for (int s = 0; s < ENGINES; s++) begin
      if (first_hit_valid[s] != release_edge + 1) begin
        fail($sformatf("stream %0d beat presented in the cycle ending at edge %0d, not in the first one after edge %0d", s,
                       first_hit_valid[s], release_edge));
      end
      if (first_hit_take[s] >= 0 && first_hit_take[s] <= write_edge) begin
        fail($sformatf("stream %0d beat taken at edge %0d, before the RUN at edge %0d", s, first_hit_take[s],
                       write_edge));
      end
      if (first_hit_take[s] < 0 || first_hit_take[s] > b_cycle + FIRST_BEAT_BOUND) begin
        fail($sformatf("stream %0d beat not taken within %0d cycles of the RUN response", s, FIRST_BEAT_BOUND));
      end
    end
    if (first_trig_valid != release_edge + 1) begin
      fail($sformatf("trigger presented in the cycle ending at edge %0d, not in the first one after edge %0d",
                     first_trig_valid, release_edge));
    end
    if (first_trig_take >= 0 && first_trig_take <= write_edge) begin
      fail($sformatf("trigger taken at edge %0d, before the RUN at edge %0d", first_trig_take, write_edge));
    end
    if (first_trig_take < 0 || first_trig_take > b_cycle + FIRST_BEAT_BOUND) begin
      fail($sformatf("trigger not taken within %0d cycles of the RUN response", FIRST_BEAT_BOUND));
    end
    wait_frames(100, 50000);
  endtask

  task automatic test_first_access();
    roif_config c;
    geo = new(45.0 * (seed % 8) + 43.0, 3);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    start_block(c);
    send_opening_event(32'h0A00_0000);
    for (int k = 1; k <= 3; k++) begin
      send_event(plain_event(32'h0A00_0000 + k, 6.0));
    end
    wait_frames(100, 100000);

    // rst_cfg_n alone while running, with traffic through it
    for (int k = 4; k <= 7; k++) begin
      send_event(plain_event(32'h0A00_0000 + k, 6.0));
    end
    first_cfg_access(1, 32'h0000_0009);
    wait_frames(100, 100000);
    check_config_registers(shadow, "after rst_cfg_n while running");

    // rst_core_n alone while running, the release after either clk_core edge of a cfg_clk cycle
    first_core_access(0, 32'h0A00_0010);
    first_core_access(1, 32'h0A00_0020);
    if (model.events_dropped != 1 || model.triggers_dropped != 1 || model.frames != 1) begin
      fail($sformatf("model after the first beats: %0d dropped, %0d triggers dropped, %0d frames", model.events_dropped,
                     model.triggers_dropped, model.frames));
    end
    check_counters("after the first beats behind rst_core_n");

    // rst_cfg_n alone while stopped and drained
    stop_block();
    wait_drained(20000);
    first_cfg_access(0, 32'h0000_0007);
    check_config_registers(shadow, "after rst_cfg_n while stopped");
    program_config(c);
    run_block();
    send_event(plain_event(32'h0A00_0030, 4.0));
    finish_run();
  endtask

  // pass and event boundaries, corner coordinates, records of their own event
  task automatic restart_with(roif_config c);
    wait_frames(100, 100000);
    stop_block();
    wait_drained(20000);
    program_config(c);
    run_block();
  endtask

  function automatic roif_event corner_event(logic [31:0] number);
    roif_event ev = new(number);
    int corners [4][2] = '{'{-512, -512}, '{511, 511}, '{-512, 511}, '{511, -512}};
    for (int s = 0; s < ENGINES; s++) begin
      for (int layer = 0; layer < 3; layer++) begin
        for (int k = 0; k < 4; k++) begin
          int z;
          z = (k + layer + s) % 2 == 0 ? -512 : 511;
          ev.hits[s].push_back(make_hit(layer, corners[(k + s) % 4][0], corners[(k + s) % 4][1], z));
        end
      end
      ev.hits[s].push_back(make_hit(0, 0, -512, 0));
      ev.hits[s].push_back(make_hit(2, -512, 0, 511));
    end
    return ev;
  endfunction

  // uniform hits over the whole coordinate range
  function automatic roif_event spread_event(logic [31:0] number, int count);
    roif_event ev = new(number);
    for (int s = 0; s < ENGINES; s++) begin
      for (int i = 0; i < 3 * count; i++) begin
        ev.hits[s].push_back(make_hit(i % 3, pick(-512, 511), pick(-512, 511), pick(-512, 511)));
      end
    end
    return ev;
  endfunction

  // tolerances at the median of the event's own values, so that many tests sit at the threshold
  function automatic void median_tolerances(roif_event ev, roif_config c);
    longint circle [$];
    longint height [$];
    sector_hits sorted;
    logic [31:0] layer_hits [3][$];
    circle.delete();
    height.delete();
    sorted = new();
    for (int i = 0; i < ev.hits[0].size(); i++) begin
      sorted.layer_hits[hit_layer(ev.hits[0][i])].push_back(ev.hits[0][i]);
    end
    layer_hits = sorted.layer_hits;
    for (int i = 0; i < layer_hits[0].size(); i++) begin
      for (int j = 0; j < layer_hits[1].size(); j++) begin
        longint c1;
        longint c2;
        longint c3;
        longint zp;
        pair_coefficients(hit_x(layer_hits[0][i]), hit_y(layer_hits[0][i]), hit_z(layer_hits[0][i]),
                          hit_x(layer_hits[1][j]), hit_y(layer_hits[1][j]), hit_z(layer_hits[1][j]),
                          c.radius_ratio, c1, c2, c3, zp);
        for (int o = 0; o < layer_hits[2].size(); o++) begin
          circle.push_back(magnitude(circle_value(c1, c2, c3, hit_x(layer_hits[2][o]), hit_y(layer_hits[2][o]))));
          height.push_back(magnitude(z_difference(zp, hit_z(layer_hits[2][o]))));
        end
      end
    end
    circle.sort();
    height.sort();
    c.circle_tol = circle[circle.size() / 2];
    c.z_tol = int'(height[height.size() / 3]);
  endfunction

  // an event behind a long search fills the other bank set while that search runs, so every
  // stream takes all of it, marker included, before the long search is half done
  task automatic fill_behind_search(logic [31:0] number);
    roif_event long_event;
    roif_event next_event;
    int wanted [$][3];
    longint marker_beat [ENGINES];
    longint marker_cycle [ENGINES];
    int frame_before;
    longint search_cycles;
    longint long_trailer;
    longint latest;
    longint start;
    wanted = '{'{3, 5, 40}};
    long_event = directed_event(number, 16, 16, 64, wanted);
    wanted = '{'{0, 1, 2}};
    next_event = directed_event(number + 1, 10, 10, 10, wanted);
    frame_before = trailer_cycle.size();
    for (int s = 0; s < ENGINES; s++) begin
      marker_beat[s] = stream_accepted[s] + stream_queue[s].size() + long_event.hits[s].size() +
                       next_event.hits[s].size() + 2;
      marker_cycle[s] = -1;
    end
    send_event(long_event);
    send_event(next_event);
    start = cycle;
    while (trailer_cycle.size() < frame_before + 1 && cycle - start < 50000) begin
      @(posedge clk_core);
      for (int s = 0; s < ENGINES; s++) begin
        if (marker_cycle[s] < 0 && stream_accepted[s] >= marker_beat[s]) begin
          marker_cycle[s] = cycle;
        end
      end
    end
    if (trailer_cycle.size() < frame_before + 1) begin
      fail($sformatf("no frame of the long event %h", number));
      return;
    end
    long_trailer = trailer_cycle[frame_before];
    search_cycles = longint'((16 * 16 + lanes - 1) / lanes) * 64;
    latest = 0;
    for (int s = 0; s < ENGINES; s++) begin
      if (marker_cycle[s] < 0 || marker_cycle[s] > long_trailer - search_cycles / 2) begin
        fail($sformatf("stream %0d: marker of event %h taken at cycle %0d, the long event's trailer at %0d after a search of at least %0d cycles",
                       s, number + 1, marker_cycle[s], long_trailer, search_cycles));
      end
      if (marker_cycle[s] > latest) begin
        latest = marker_cycle[s];
      end
    end
    note($sformatf("event %h behind a search of at least %0d cycles: last marker taken %0d cycles before the trailer",
                   number + 1, search_cycles, long_trailer - latest));
    wait_frames(200, 100000);
  endtask

  task automatic test_directed();
    roif_config c;
    roif_config corner;
    roif_event ev;
    int wanted [$][3];
    int L;
    longint d;
    longint dz;
    longint c1;
    longint c2;
    longint c3;
    longint zp;
    geo = new(45.0 * (seed % 8) + 13.0, 0);
    c = geo.settings(4000, 4);
    power_up(12, 8);
    L = lanes;
    start_block(c);
    send_opening_event(32'hD700_0000);

    // last lane of pass 0 with the last outer hit, first lane of pass 1 with the first
    wanted = '{'{0, L - 1, 2}, '{1, 0, 0}};
    send_event(directed_event(32'hD700_0001, 2, L, 3, wanted));
    wanted = '{'{0, L - 1, 1}, '{0, L, 0}, '{1, L - 2, 1}};
    send_event(directed_event(32'hD700_0002, 3, L + 1, 2, wanted));

    // last lane used in the last pass of one event, then the first of the next, back to back
    wanted = '{'{0, L + 1, 3}, '{0, L, 3}, '{0, 0, 0}};
    send_event(directed_event(32'hD700_0003, 1, L + 2, 4, wanted));
    wanted = '{'{0, 0, 0}, '{1, 1, 0}};
    send_event(directed_event(32'hD700_0004, 2, 2, 1, wanted));

    // fewer outer hits than pipeline stages
    wanted = '{'{0, 0, 0}, '{0, L - 1, 0}};
    send_event(directed_event(32'hD700_0005, 1, L, 1, wanted));
    wanted = '{'{0, 0, 6}, '{1, 2, 0}, '{1, 1, 3}};
    send_event(directed_event(32'hD700_0006, 2, 3, 7, wanted));
    wanted = '{'{L - 1, 0, 1}};
    send_event(directed_event(32'hD700_0007, L, 1, 2, wanted));
    for (int n = 2; n <= 5; n++) begin
      wanted = '{'{0, 0, n - 1}, '{1, 1, 0}};
      send_event(directed_event(32'hD700_0010 + n, 2, 2, n, wanted));
    end

    // no pair or no outer hit: end record only
    for (int k = 0; k < 3; k++) begin
      ev = plain_event(32'hD700_0020 + k, 4.0);
      for (int s = 0; s < ENGINES; s++) begin
        for (int i = ev.hits[s].size() - 1; i >= 0; i--) begin
          if (hit_layer(ev.hits[s][i]) == k) begin
            ev.hits[s].delete(i);
          end
        end
      end
      send_event(ev);
    end
    wanted = '{'{0, 0, 0}};
    send_event(directed_event(32'hD700_0023, 1, 1, 1, wanted));
    wait_frames(200, 100000);

    // empty events queued behind a long event and a one-pass event with few outer hits,
    // so that each bank set is freed and taken again within a few cycles of the other
    for (int k = 0; k < 6; k++) begin
      logic [31:0] number;
      number = 32'hD700_0100 + 16 * k;
      wanted = '{'{0, 0, 5}, '{1, 2 * L - 1, 29}};
      send_event(directed_event(number, 2, 2 * L, 30, wanted));
      wanted = '{'{0, L - 1, k % 3}};
      send_event(directed_event(number + 1, 1, L, 1 + k % 3, wanted));
      for (int e = 0; e < 2 + k / 3; e++) begin
        ev = new(number + 2 + e);
        send_event(ev);
      end
      wanted = '{'{0, 0, 0}, '{1, 1, 1}};
      send_event(directed_event(number + 8, 2, 2, 2, wanted));
    end
    wait_frames(200, 100000);

    // the set behind a long search, in both bank sets: one small event in between swaps them
    fill_behind_search(32'hD700_0200);
    wanted = '{'{0, 0, 0}};
    send_event(directed_event(32'hD700_0202, 1, 1, 1, wanted));
    wait_frames(200, 100000);
    fill_behind_search(32'hD700_0210);

    // 16 hits per layer: the last pass holds inner hit 15; under backpressure its records
    // must still carry this event's hit after the banks change over
    roi_force_low = 0;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          wanted = '{'{15, 15, pick(0, 15)}, '{15, 12, 3}, '{14, 13, 7}, '{0, 0, 0}, '{7, 4, 9}};
          send_event(directed_event(32'hD700_0030 + k, 16, 16, 16, wanted));
        end
        wait_frames(200, 200000);
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          roi_force_low = 1;
          wait_cycles(dice(300, 900));
          roi_force_low = 0;
          wait_cycles(dice(10, 60));
        end
        roi_force_low = 0;
      end
    join
    traffic_done = 0;

    // corner coordinates, every triplet reported
    corner = new();
    corner.circle_tol = 30'h3FFF_FFFF;
    corner.z_tol = 16'hFFFF;
    corner.radius_ratio = 12'hFFF;
    corner.overlap_margin = 0;
    for (int e = 1; e <= 3; e++) begin
      corner.edge_x[e] = geo.edge_x[e];
      corner.edge_y[e] = geo.edge_y[e];
    end
    restart_with(corner);
    send_event(corner_event(32'hD700_0040));

    // a corner triplet exactly at both tolerances, then one step inside them
    pair_coefficients(-512, -512, -512, 511, 511, 511, 12'hFFF, c1, c2, c3, zp);
    d = circle_value(c1, c2, c3, -512, 511);
    dz = z_difference(zp, -512);
    corner.circle_tol = magnitude(d);
    corner.z_tol = int'(magnitude(dz));
    note($sformatf("corner triplet: D %0d, z difference %0d", d, dz));
    restart_with(corner);
    send_event(corner_event(32'hD700_0041));
    corner.circle_tol = magnitude(d) - 1;
    restart_with(corner);
    send_event(corner_event(32'hD700_0042));
    corner.circle_tol = magnitude(d);
    corner.z_tol = int'(magnitude(dz)) - 1;
    corner.radius_ratio = 0;
    restart_with(corner);
    send_event(corner_event(32'hD700_0043));

    // hits over the whole range with tolerances at the median, and random ratios
    for (int k = 0; k < 3; k++) begin
      ev = spread_event(32'hD700_0050 + k, 7);
      corner.radius_ratio = pick(0, 4095);
      median_tolerances(ev, corner);
      restart_with(corner);
      send_event(ev);
    end
    finish_run();
  endtask

  // many triplets per event: one record per cycle while records wait, and long backpressure
  function automatic roif_event dense_event(logic [31:0] number, int per_layer);
    roif_event ev = new(number);
    for (int s = 0; s < ENGINES; s++) begin
      for (int i = 0; i < per_layer; i++) begin
        for (int layer = 0; layer < 3; layer++) begin
          ev.hits[s].push_back(geo.place(s, layer, 1, pick(-60, 60)));
        end
      end
    end
    return ev;
  endfunction

  // one engine with a given number of hits per layer, all at one point, so that every test matches
  function automatic roif_event stacked_event(logic [31:0] number, int per_layer);
    roif_event ev = new(number);
    logic [31:0] point;
    point = geo.place(0, 1, 1, pick(-60, 60));
    for (int layer = 0; layer < 3; layer++) begin
      for (int i = 0; i < per_layer; i++) begin
        ev.hits[0].push_back(make_hit(layer, hit_x(point), hit_y(point), hit_z(point)));
      end
    end
    ev.shuffle(0);
    return ev;
  endfunction

  task automatic test_dense();
    roif_config c;
    int ready_falls;
    geo = new(45.0 * (seed % 8) + 19.0, 3);
    c = geo.settings(30'h0040_0000, 300);
    power_up(12, 8);
    start_block(c);
    send_opening_event(32'hDE00_0000);
    for (int k = 1; k <= 5; k++) begin
      send_event(dense_event(32'hDE00_0000 + k, 7));
    end

    // roi_ready always high: after the first frame every cycle carries a record
    while (!(frame_index_seen >= 1)) begin
      @(posedge clk_core);
    end
    gap_check = 1;
    while (!(frame_index_seen >= 5 || cycle > cycle_limit)) begin
      @(posedge clk_core);
    end
    gap_check = 0;
    note($sformatf("%0d cycles without a record in %0d cycles with records waiting", gaps, gap_cycles));
    wait_frames(100, 100000);

    // roi_ready low for long stretches: nothing lost, the streams are held back
    ready_falls = 0;
    for (int k = 6; k <= 13; k++) begin
      send_event(dense_event(32'hDE00_0000 + k, 5));
    end
    fork
      begin
        wait_frames(100, 200000);
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          longint accepted_before;
          roi_force_low = 1;
          wait_cycles(1500);
          accepted_before = stream_accepted[0] + stream_accepted[1] + stream_accepted[2] + stream_accepted[3];
          wait_cycles(500);
          if (!streams_empty() &&
              stream_accepted[0] + stream_accepted[1] + stream_accepted[2] + stream_accepted[3] == accepted_before) begin
            ready_falls++;
          end
          roi_force_low = 0;
          if (model.expected.size() > 0) begin
            gap_check = 1;
          end
          wait_cycles(250);
          gap_check = 0;
        end
      end
    join
    traffic_done = 0;
    if (ready_falls == 0) begin
      fail("the streams were never held back while roi_ready was low");
    end
    note($sformatf("streams held back in %0d low stretches, %0d cycles checked for one record per cycle",
                   ready_falls, gap_cycles));

    // 51 hits per layer in engine 0 give 132,651 records in one event, so that the engine's
    // count and the trailer's run on past 2^17
    send_event(stacked_event(32'hDE00_0020, 51));
    send_event(dense_event(32'hDE00_0021, 3));
    wait_frames(100, 200000);
    finish_run();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "ready": test_ready();
      "axi": test_axi();
      "overflow": test_overflow();
      "align": test_align();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_min": test_reset_min();
      "run_reset": test_run_reset();
      "first_access": test_first_access();
      "directed": test_directed();
      "dense": test_dense();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask


  // watchdog
  always @(posedge clk_core) begin
    if (!finished && (cycle > cycle_limit || (bench_started && cycle - last_progress > 60000))) begin
      fail($sformatf("watchdog: cycle %0d, last progress at %0d", cycle, last_progress));
      for (int s = 0; s < ENGINES; s++) begin
        note($sformatf("stream %0d: %0d beats left, %0d taken, limit %0d, valid %b ready %b, model held %0d marker %h pending %0d",
                       s, stream_queue[s].size(), stream_accepted[s], stream_limit[s], hit_valid[s], hit_ready[s],
                       model.held[s], model.marker[s], model.pending[s].size()));
      end
      note($sformatf("triggers: %0d left, valid %b ready %b, model queue %0d; frames expected %0d, roi_valid %b",
                     trig_queue.size(), trig_valid, trig_ready, model.triggers.size(), model.expected.size(), roi_valid));
      end_run();
    end
  end

  function automatic void end_run();
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("bench: test %s seed %0d, %0d frames checked, %0d records, %0d errors", test_name, seed,
             frames_checked, records_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  initial begin
    string text;
    model = new();
    shadow = new();
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    trace_records = $test$plusargs("trace");
    trace_axi = $test$plusargs("trace_axi");
    model.verbose = trace_records;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    generator_seed(seed);
    run_test(test_name);
    end_run();
  end

endmodule
