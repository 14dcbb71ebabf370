module run_control_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register offsets
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CIRCLE_TOL = 12'h010;
  localparam logic [11:0] ADDR_Z_TOL = 12'h014;
  localparam logic [11:0] ADDR_OVERLAP_MARGIN = 12'h01C;
  localparam logic [11:0] ADDR_EDGE1 = 12'h020;
  localparam logic [11:0] ADDR_EDGE2 = 12'h024;
  localparam logic [11:0] ADDR_EDGE3 = 12'h028;
  localparam logic [11:0] ADDR_ROI_LIMIT = 12'h02C;
  localparam logic [11:0] ADDR_FRAMES = 12'h040;
  localparam logic [11:0] ADDR_TRIPLETS = 12'h044;
  localparam logic [11:0] ADDR_EVENTS_DROPPED = 12'h048;
  localparam logic [11:0] ADDR_ROI_DISCARDED = 12'h05C;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [31:0] COMMAND_RUN = 32'h1;
  localparam logic [31:0] COMMAND_STOP = 32'h2;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_DRAINED = 32'h2;

  localparam int ENGINES = 4;
  localparam int RESPONSE_WAIT = 40;
  localparam longint FRAME_WAIT = 4000;
  localparam int QUIET_CYCLES = 60;
  localparam int WATCHDOG_CYCLES = 30000;

  // clocks: cfg_clk rises on every second rising edge of clk_core
  real period_ns = 6.666;
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  longint core_edges = 0;
  longint cfg_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    if (!(period_ns >= 1.0 && period_ns <= 100.0)) begin
      mismatch($sformatf("+period_ns=%f is no clk_core period", period_ns));
      period_ns = 6.666;
    end
    forever begin
      #(period_ns / 2.0);
      core_edges++;
      if (!cfg_clk) begin
        cfg_edges++;
      end
      clk_core = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // hit streams and trigger
  logic [31:0]        hit_data [ENGINES] = '{default: '0};
  logic [ENGINES-1:0] hit_valid = '0;
  logic [ENGINES-1:0] hit_last = '0;
  logic [ENGINES-1:0] hit_ready;
  logic [31:0]        trig_number = '0;
  logic               trig_valid = 1'b0;
  logic               trig_ready;

  // roi output
  logic [31:0] roi_data;
  logic        roi_valid;
  logic        roi_last;

  // axi4-lite; both response channels are always ready
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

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
    .roi_ready(1'b1),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  int    mismatches = 0;
  string first_mismatch = "";

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches == 1) begin
      first_mismatch = text;
    end
    $display("run control mismatch at cycle %0d: %s", core_edges, text);
  endfunction

  // stream and trigger senders; a beat stays on the port until an edge takes it
  logic [32:0] beats [ENGINES][$];
  logic [31:0] triggers [$];

  always @(posedge clk_core) begin
    for (int stream = 0; stream < ENGINES; stream++) begin
      if (hit_valid[stream] && hit_ready[stream] === 1'b1) begin
        void'(beats[stream].pop_front());
      end
      if (beats[stream].size() > 0) begin
        hit_valid[stream] <= 1'b1;
        hit_data[stream] <= beats[stream][0][31:0];
        hit_last[stream] <= beats[stream][0][32];
      end else begin
        hit_valid[stream] <= 1'b0;
        hit_last[stream] <= 1'b0;
      end
    end
    if (trig_valid && trig_ready === 1'b1) begin
      void'(triggers.pop_front());
    end
    if (triggers.size() > 0) begin
      trig_valid <= 1'b1;
      trig_number <= triggers[0];
    end else begin
      trig_valid <= 1'b0;
    end
  end

  function automatic logic [31:0] hit_word(int layer, int x, int y, int z);
    return {2'(layer), 10'(x), 10'(y), 10'(z)};
  endfunction

  function automatic logic [31:0] marker(logic [31:0] number);
    return {16'h0000, number[15:0]};
  endfunction

  function automatic void send_beat(int stream, logic [31:0] data);
    beats[stream].push_back({1'b0, data});
  endfunction

  function automatic void send_marker(int stream, logic [31:0] number);
    beats[stream].push_back({1'b1, marker(number)});
  endfunction

  task automatic wait_streams(string what);
    longint start;
    start = core_edges;
    while (beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size() + triggers.size() > 0) begin
      @(posedge clk_core);
      if (core_edges - start > FRAME_WAIT) begin
        mismatch($sformatf("%s: beats left on the streams %0d %0d %0d %0d and %0d trigger numbers after %0d cycles",
                           what, beats[0].size(), beats[1].size(), beats[2].size(), beats[3].size(),
                           triggers.size(), FRAME_WAIT));
        return;
      end
    end
  endtask

  // records taken at the roi port, with roi_last above the data
  logic [32:0] records [$];

  always @(posedge clk_core) begin
    if (roi_valid === 1'b1) begin
      records.push_back({roi_last, roi_data});
    end
  end

  task automatic take_frame(output logic [32:0] frame [$], input string what);
    longint start;
    bit complete;
    frame.delete();
    start = core_edges;
    complete = 0;
    while (!complete) begin
      while (records.size() > 0 && !complete) begin
        frame.push_back(records.pop_front());
        complete = frame[$][32];
      end
      if (!complete) begin
        @(posedge clk_core);
        if (core_edges - start > FRAME_WAIT) begin
          mismatch($sformatf("%s: no trailer within %0d cycles, %0d records taken", what, FRAME_WAIT, frame.size()));
          return;
        end
      end
    end
  endtask

  task automatic expect_no_records(string what);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (records.size() > 0) begin
      mismatch($sformatf("%s: %0d records left at the roi port, the first %h", what, records.size(), records[0]));
      records.delete();
    end
  endtask

  // axi master, one transaction at a time, valid raised after an edge and lowered after its handshake
  bit     axi_started = 0;
  bit     write_open = 0;
  bit     read_open = 0;
  longint write_edge = 0;
  longint response_edge = 0;
  event   write_taken;

  // a response is looked at in the middle of the cfg_clk cycle, where no handshake is decided
  always @(negedge cfg_clk) begin
    if (axi_started && s_axi_bvalid === 1'b1 && !write_open) begin
      mismatch($sformatf("write response %0d with no write waiting for it", s_axi_bresp));
    end
    if (axi_started && s_axi_rvalid === 1'b1 && !read_open) begin
      mismatch($sformatf("read response %h with no read waiting for it", s_axi_rdata));
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int response_wait,
                           output bit answered, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    answered = 0;
    response = 'x;
    address_done = 0;
    data_done = 0;
    waited = 0;
    write_open = 1;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > response_wait) begin
        mismatch($sformatf("write of %h to %h not taken within %0d cfg_clk cycles", data, address, response_wait));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        write_open = 0;
        return;
      end
    end
    write_edge = cfg_edges;
    ->write_taken;
    waited = 0;
    while (waited < response_wait) begin
      @(posedge cfg_clk);
      waited++;
      if (s_axi_bvalid === 1'b1) begin
        answered = 1;
        response = s_axi_bresp;
        break;
      end
    end
    response_edge = cfg_edges;
    write_open = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output bit answered, output logic [31:0] data,
                          output logic [1:0] response);
    bit address_done;
    int waited;
    answered = 0;
    data = 'x;
    response = 'x;
    address_done = 0;
    waited = 0;
    read_open = 1;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    while (!address_done) begin
      @(posedge cfg_clk);
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1;
        s_axi_arvalid <= 1'b0;
      end
      waited++;
      if (waited > RESPONSE_WAIT) begin
        s_axi_arvalid <= 1'b0;
        read_open = 0;
        return;
      end
    end
    waited = 0;
    while (waited < RESPONSE_WAIT) begin
      @(posedge cfg_clk);
      waited++;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
    end
    read_open = 0;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected, string what);
    bit         answered;
    logic [1:0] response;
    axi_write(address, data, RESPONSE_WAIT, answered, response);
    if (!answered) begin
      mismatch($sformatf("%s: write of %h to %h got no response", what, data, address));
    end else if (response !== expected) begin
      mismatch($sformatf("%s: write of %h to %h got response %0d, expected %0d", what, data, address, response,
                         expected));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input string what);
    bit         answered;
    logic [1:0] response;
    axi_read(address, answered, data, response);
    if (!answered) begin
      mismatch($sformatf("%s: read of %h got no response", what, address));
    end else if (response !== OKAY) begin
      mismatch($sformatf("%s: read of %h got response %0d", what, address, response));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data, what);
    if (data !== expected) begin
      mismatch($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic wait_status(logic [31:0] expected, string what);
    logic [31:0] status;
    longint      start;
    start = core_edges;
    forever begin
      read_register(ADDR_STATUS, status, what);
      if (status === expected) begin
        return;
      end
      if (core_edges - start > FRAME_WAIT) begin
        mismatch($sformatf("%s: STATUS reads %h after %0d cycles, expected %h", what, status, FRAME_WAIT, expected));
        return;
      end
    end
  endtask

  // both resets low from time zero for their minimum of 4 edges of their own clock
  task automatic power_up();
    fork
      begin
        repeat (4) @(posedge clk_core);
        #(period_ns * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        #(period_ns * 0.3);
        rst_cfg_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    records.delete();
    axi_started = 1;
  endtask

  // an event after a clk_core reset is dropped, so the first one carries nothing
  task automatic opening_event(logic [31:0] number, string what);
    for (int stream = 0; stream < ENGINES; stream++) begin
      send_marker(stream, number);
    end
    triggers.push_back(number);
    wait_streams(what);
    repeat (QUIET_CYCLES) @(posedge cfg_clk);
    read_expect(ADDR_EVENTS_DROPPED, 32'd1, what);
    expect_no_records(what);
  endtask

  // run limit_reset

  // every engine gets three inner hits, one middle and one outer on a line through the beam
  // spot, so each inner hit gives exactly one triplet
  function automatic logic [31:0] line_hit(int stream, int layer, int index);
    int step;
    case (layer)
      0: step = index + 1;
      1: step = 5;
      default: step = 8;
    endcase
    return hit_word(layer, step * (8 + 2 * stream), step * 16, stream * 16 + layer * 4 + index + 1);
  endfunction

  function automatic logic [31:0] line_record(int engine, int index);
    return {2'(engine), line_hit(engine, 0, index)[29:0]};
  endfunction

  function automatic void send_line_event(logic [31:0] number);
    for (int stream = 0; stream < ENGINES; stream++) begin
      for (int index = 0; index < 3; index++) begin
        send_beat(stream, line_hit(stream, 0, index));
      end
      send_beat(stream, line_hit(stream, 1, 0));
      send_beat(stream, line_hit(stream, 2, 0));
      send_marker(stream, number);
    end
    triggers.push_back(number);
  endfunction

  // edges along x, so that no middle or outer hit lies within a margin of 0
  task automatic configure_limit(string what);
    write_expect(ADDR_CIRCLE_TOL, 32'h3FFF_FFFF, OKAY, what);
    write_expect(ADDR_Z_TOL, 32'h0000_FFFF, OKAY, what);
    write_expect(ADDR_EDGE1, 32'h0000_0400, OKAY, what);
    write_expect(ADDR_EDGE2, 32'h0000_0400, OKAY, what);
    write_expect(ADDR_EDGE3, 32'h0000_0400, OKAY, what);
    write_expect(ADDR_ROI_LIMIT, 32'h0000_0002, OKAY, what);
  endtask

  // a frame limited to 2 records keeps two of engine 0's three
  task automatic check_limited_frame(logic [31:0] number, string what);
    logic [32:0] frame [$];
    int          triplets;
    take_frame(frame, what);
    if (frame.size() == 0) begin
      return;
    end
    triplets = frame.size() - 2;
    if (frame[0] !== {1'b0, number}) begin
      mismatch($sformatf("%s: frame starts with %h, expected the trigger record %h", what, frame[0], number));
    end
    if (triplets != 2 || frame[$] !== {1'b1, 32'h0800_0002}) begin
      mismatch($sformatf("%s: frame of trigger %0d carries %0d triplet records and trailer %h, expected 2 and 08000002",
                         what, number, triplets, frame[$][31:0]));
      return;
    end
    for (int position = 1; position <= 2; position++) begin
      bit found;
      found = 0;
      for (int index = 0; index < 3; index++) begin
        found |= frame[position] === {1'b0, line_record(0, index)};
      end
      if (!found) begin
        mismatch($sformatf("%s: record %0d of the frame is %h, not one of engine 0's", what, position, frame[position]));
      end
    end
    if (frame[1] === frame[2]) begin
      mismatch($sformatf("%s: record %h carried twice", what, frame[1]));
    end
  endtask

  int run_latency = 0;
  int write_latency = 0;

  // the response to a write and to a taken RUN, in cfg_clk edges from the later handshake
  task automatic measure_latency(string what);
    bit         answered;
    logic [1:0] response;
    axi_write(ADDR_OVERLAP_MARGIN, 32'h0, RESPONSE_WAIT, answered, response);
    write_latency = int'(response_edge - write_edge);
    if (!answered || response !== OKAY) begin
      mismatch($sformatf("%s: OVERLAP_MARGIN write answered %0d response %0d", what, answered, response));
    end
    axi_write(ADDR_CONTROL, COMMAND_RUN, RESPONSE_WAIT, answered, response);
    run_latency = int'(response_edge - write_edge);
    if (!answered || response !== OKAY) begin
      mismatch($sformatf("%s: RUN answered %0d response %0d", what, answered, response));
    end
    $display("run control: write response taken %0d cfg_clk edges after the handshakes, RUN response %0d",
             write_latency, run_latency);
    if (run_latency != write_latency + 1) begin
      mismatch($sformatf("%s: RUN answered %0d edges after its handshakes, a write %0d", what, run_latency,
                         write_latency));
    end
  endtask

  // RUN whose handshakes end at edge H, with rst_cfg_n falling just after edge H + offset for 4
  // cfg_clk edges, so that the logic is in reset from edge H + offset + 2; the response register
  // is loaded one edge before it is taken, so a reset that reaches the logic by then leaves none
  task automatic run_with_cfg_reset(int offset, string what);
    bit         answered;
    logic [1:0] response;
    bit         expect_answer;
    fork
      axi_write(ADDR_CONTROL, COMMAND_RUN, 12, answered, response);
      begin
        @(write_taken);
        repeat (offset) @(posedge cfg_clk);
        #(period_ns * 0.3);
        rst_cfg_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #(period_ns * 0.3);
        rst_cfg_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    expect_answer = offset + 2 >= run_latency;
    $display("run control: %s, RUN %s", what, answered ? $sformatf("answered %0d", response) : "not answered");
    if (answered != expect_answer) begin
      mismatch($sformatf("%s: RUN %s, expected %s", what, answered ? "answered" : "not answered",
                         expect_answer ? "OKAY" : "no response"));
    end else if (answered && response !== OKAY) begin
      mismatch($sformatf("%s: RUN answered %0d, expected OKAY", what, response));
    end
    read_expect(ADDR_STATUS, STATUS_RUNNING, $sformatf("%s, STATUS after the reset", what));
    read_expect(ADDR_ROI_LIMIT, 32'h0, $sformatf("%s, ROI_LIMIT after the reset", what));
  endtask

  task automatic test_limit_reset();
    logic [31:0] number;
    int          frames;
    number = 1;
    frames = 0;
    configure_limit("opening configuration");
    measure_latency("opening run");
    opening_event(number, "opening event");
    for (int offset = 0; offset < 4; offset++) begin
      string what;
      what = $sformatf("rst_cfg_n in the logic from edge H+%0d", offset + 2);
      $display("run control: case %s", what);
      write_expect(ADDR_CONTROL, COMMAND_STOP, OKAY, what);
      wait_status(STATUS_DRAINED, what);
      configure_limit(what);
      run_with_cfg_reset(offset, what);
      for (int event_index = 0; event_index < 2; event_index++) begin
        number++;
        frames++;
        send_line_event(number);
        check_limited_frame(number, what);
        expect_no_records(what);
        read_expect(ADDR_ROI_DISCARDED, 32'(10 * frames), what);
        read_expect(ADDR_TRIPLETS, 32'(2 * frames), what);
        read_expect(ADDR_FRAMES, 32'(frames), what);
      end
    end
  endtask

  // run stop_drained

  task automatic test_stop_drained();
    string what;
    repeat (200) @(posedge clk_core);
    @(posedge cfg_clk);
    read_expect(ADDR_STATUS, STATUS_DRAINED, "STATUS after 200 idle cycles");

    write_expect(ADDR_CONTROL, COMMAND_STOP, OKAY, "first STOP");
    for (int read_index = 0; read_index < 8; read_index++) begin
      what = $sformatf("STATUS read %0d after the first STOP", read_index);
      read_expect(ADDR_STATUS, STATUS_DRAINED, what);
    end

    write_expect(ADDR_CONTROL, COMMAND_STOP, OKAY, "second STOP");
    write_expect(ADDR_Z_TOL, 32'h0000_00FF, OKAY, "Z_TOL write after the second STOP");
    write_expect(ADDR_CONTROL, COMMAND_STOP, OKAY, "third STOP");
    write_expect(ADDR_CONTROL, COMMAND_RUN, OKAY, "RUN after the third STOP");

    read_expect(ADDR_STATUS, STATUS_RUNNING, "STATUS after the RUN");
    read_expect(ADDR_Z_TOL, 32'h0000_00FF, "Z_TOL after the RUN");
  endtask

  // run held_copy

  task automatic test_held_copy();
    logic [32:0] frame [$];
    write_expect(ADDR_EDGE1, 32'h00C8_03EC, OKAY, "configuration");
    write_expect(ADDR_OVERLAP_MARGIN, 32'd2, OKAY, "configuration");
    write_expect(ADDR_CIRCLE_TOL, 32'h3FFF_FFFF, OKAY, "configuration");
    write_expect(ADDR_Z_TOL, 32'h0000_FFFF, OKAY, "configuration");
    write_expect(ADDR_CONTROL, COMMAND_RUN, OKAY, "first RUN");
    opening_event(32'd1, "opening event");

    // marker of P on stream 0 alone, then Q's middle hit and marker behind it
    send_marker(0, 32'd2);
    send_beat(0, 32'h4E60_F005);
    send_marker(0, 32'd3);
    wait_streams("stream 0 ahead");

    write_expect(ADDR_CONTROL, COMMAND_STOP, OKAY, "STOP with stream 0 held");
    wait_status(STATUS_DRAINED, "STOP with stream 0 held");
    write_expect(ADDR_EDGE1, 32'h0000_0400, OKAY, "new configuration");
    write_expect(ADDR_OVERLAP_MARGIN, 32'd30, OKAY, "new configuration");
    write_expect(ADDR_CONTROL, COMMAND_RUN, OKAY, "second RUN");

    for (int stream = 1; stream < ENGINES; stream++) begin
      send_marker(stream, 32'd2);
    end
    triggers.push_back(32'd2);
    wait_streams("rest of P");

    send_beat(1, 32'h0643_2000);
    send_beat(1, 32'h8964_B000);
    for (int stream = 1; stream < ENGINES; stream++) begin
      send_marker(stream, 32'd3);
    end
    triggers.push_back(32'd3);
    wait_streams("rest of Q");

    take_frame(frame, "frame of Q");
    if (frame.size() != 2 || frame[0] !== {1'b0, 32'd3} || frame[1] !== {1'b1, 32'h0}) begin
      string listed;
      listed = "";
      foreach (frame[i]) begin
        listed = {listed, $sformatf(" %h", frame[i])};
      end
      mismatch($sformatf("frame of Q is%s (roi_last above the data), expected 000000003 100000000", listed));
    end
    expect_no_records("after Q");
    read_expect(ADDR_FRAMES, 32'd1, "after Q");
    read_expect(ADDR_TRIPLETS, 32'd0, "after Q");
    read_expect(ADDR_EVENTS_DROPPED, 32'd2, "after Q");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    power_up();
    @(posedge cfg_clk);
    case (test)
      "limit_reset": test_limit_reset();
      "stop_drained": test_stop_drained();
      "held_copy": test_held_copy();
      default: mismatch($sformatf("no run named '%s'", test));
    endcase
    $display("run control: run %s ended at cycle %0d with %0d mismatches", test, core_edges, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, the first: %s", mismatches, first_mismatch);
      $error("run control bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("BENCH FAIL: watchdog after %0d clk_core cycles, %0d mismatches before it", WATCHDOG_CYCLES, mismatches);
    $error("run control bench stopped by its watchdog");
    $finish;
  end

endmodule
