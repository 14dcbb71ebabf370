package grade_compare_pkg;

  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] FIRST_COUNTER_WORD = 10'h010;
  localparam logic [9:0] LAST_COUNTER_WORD = 10'h017;

  // a response is left uncompared when a reset input moved within this many clk_core cycles
  // before its request, or between its request and itself
  localparam int RESET_WINDOW = 16;

  // frame of ROI records, complete or cut by a clk_core reset
  class roi_frame;
    longint      epoch;
    longint      first;
    longint      ended;
    bit          complete;
    bit          pooled;
    logic [31:0] words [$];
    // the reference's triplet records of the frame as they entered its collector, before the
    // ROI limit
    logic [31:0] pool [$];

    function new(longint epoch_now, longint first_record);
      epoch = epoch_now;
      first = first_record;
      ended = 0;
      complete = 0;
      pooled = 0;
    endfunction
  endclass

  // records of one side, numbered through the run and grouped by clk_core reset epoch
  class roi_side;
    longint   epoch;
    int       high_edges;
    longint   records;
    longint   last_record;
    longint   taken [longint];
    roi_frame open;
    roi_frame frames [$];

    function new();
      epoch = 0;
      high_edges = 0;
      records = 0;
      last_record = 0;
      open = null;
    endfunction

    function longint taken_in(longint at_epoch);
      return taken.exists(at_epoch) ? taken[at_epoch] : 0;
    endfunction

    // the epoch ends where the logic has surely left reset: at the second edge that samples
    // rst_core_n high, since records and beats can still pass at the first one
    function bit step_reset(logic rst_core_n);
      if (rst_core_n !== 1'b1) begin
        high_edges = 0;
        return 0;
      end
      if (high_edges < 2) begin
        high_edges++;
        if (high_edges == 2) begin
          if (open != null) begin
            frames.push_back(open);
            open = null;
          end
          epoch++;
          return 1;
        end
      end
      return 0;
    endfunction

    function roi_frame record(longint cycle, logic [31:0] data, logic last);
      roi_frame done;
      done = null;
      if (open == null) begin
        open = new(epoch, records);
      end
      open.words.push_back(data);
      open.ended = cycle;
      records++;
      last_record = cycle;
      taken[epoch] = taken_in(epoch) + 1;
      if (last === 1'b1) begin
        open.complete = 1;
        frames.push_back(open);
        done = open;
        open = null;
      end
      return done;
    endfunction
  endclass

  typedef struct packed {
    logic        awvalid;
    logic        awready;
    logic [11:0] awaddr;
    logic        wvalid;
    logic        wready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arvalid;
    logic        arready;
    logic [11:0] araddr;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_bus;

  class axi_response;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0]  resp;
    longint      epoch;
    longint      finish;
    bit          near_reset;
    bit          settled;
    bit          in_reset;
  endclass

  // AXI4-Lite responses of one side in order, each with what its comparison needs to know
  class axi_side;
    longint      epoch;
    int          high_edges;
    logic        core_input;
    logic        cfg_input;
    longint      core_change;
    longint      cfg_change;
    bit          settled;
    logic [11:0] aw_addr [$];
    longint      aw_at [$];
    logic [31:0] w_data [$];
    longint      w_at [$];
    logic [11:0] ar_addr [$];
    longint      ar_at [$];
    axi_response done [$];

    function new();
      epoch = 0;
      high_edges = 0;
      core_input = 1'b0;
      cfg_input = 1'b0;
      core_change = 0;
      cfg_change = 0;
      settled = 0;
    endfunction

    // reset inputs as this side's logic samples them, at every clk_core edge
    function void resets(longint cycle, logic rst_core_n, logic rst_cfg_n);
      if (rst_core_n !== core_input) begin
        core_change = cycle;
        settled = 0;
      end
      if (rst_cfg_n !== cfg_input) begin
        cfg_change = cycle;
        settled = 0;
      end
      core_input = rst_core_n;
      cfg_input = rst_cfg_n;
    endfunction

    function bit near_reset(longint start);
      return core_change >= start - RESET_WINDOW || cfg_change >= start - RESET_WINDOW;
    endfunction

    // one cfg_clk edge; a cfg_clk reset ends every transaction in progress without a response
    function void step(longint cycle, logic rst_cfg_n, axi_bus bus);
      axi_response response;
      longint start;
      if (rst_cfg_n !== 1'b1) begin
        high_edges = 0;
      end else if (high_edges < 2) begin
        high_edges++;
        if (high_edges == 2) begin
          epoch++;
          aw_addr.delete();
          aw_at.delete();
          w_data.delete();
          w_at.delete();
          ar_addr.delete();
          ar_at.delete();
          settled = 0;
        end
      end
      if (epoch == 0) begin
        return;
      end

      if (bus.bvalid === 1'b1 && bus.bready === 1'b1) begin
        response = new();
        response.write = 1;
        response.resp = bus.bresp;
        response.addr = '1;
        response.data = '0;
        start = cycle;
        if (aw_addr.size() > 0 && w_data.size() > 0) begin
          response.addr = aw_addr.pop_front();
          response.data = w_data.pop_front();
          start = aw_at.pop_front();
          if (w_at[0] < start) begin
            start = w_at[0];
          end
          void'(w_at.pop_front());
        end
        response.epoch = epoch;
        response.finish = cycle;
        response.near_reset = near_reset(start);
        done.push_back(response);
      end

      if (bus.rvalid === 1'b1 && bus.rready === 1'b1) begin
        response = new();
        response.write = 0;
        response.resp = bus.rresp;
        response.data = bus.rdata;
        response.addr = '1;
        start = cycle;
        if (ar_addr.size() > 0) begin
          response.addr = ar_addr.pop_front();
          start = ar_at.pop_front();
        end
        response.epoch = epoch;
        response.finish = cycle;
        response.near_reset = near_reset(start);
        response.in_reset = core_input !== 1'b1 && core_change < start - RESET_WINDOW;
        response.settled = settled;
        done.push_back(response);
        if (response.addr[11:2] == STATUS_WORD && !response.near_reset && bus.rresp === 2'd0) begin
          settled = bus.rdata[2:0] === 3'b010;
        end
      end

      if (bus.awvalid === 1'b1 && bus.awready === 1'b1) begin
        aw_addr.push_back(bus.awaddr);
        aw_at.push_back(cycle);
        if (bus.awaddr[11:2] == CONTROL_WORD) begin
          settled = 0;
        end
      end
      if (bus.wvalid === 1'b1 && bus.wready === 1'b1) begin
        w_data.push_back(bus.wdata);
        w_at.push_back(cycle);
      end
      if (bus.arvalid === 1'b1 && bus.arready === 1'b1) begin
        ar_addr.push_back(bus.araddr);
        ar_at.push_back(cycle);
      end
    endfunction
  endclass

  // beats that the design accepted on one stream and the reference has not taken yet, with the
  // design's epoch and cycle of each
  class transfer_queue;
    logic [32:0] beats [$];
    longint      epochs [$];
    longint      cycles [$];

    function void push(logic [32:0] beat, longint epoch, longint cycle);
      beats.push_back(beat);
      epochs.push_back(epoch);
      cycles.push_back(cycle);
    endfunction

    function void pop();
      void'(beats.pop_front());
      void'(epochs.pop_front());
      void'(cycles.pop_front());
    endfunction

    // beats of epochs before the reference's own were lost to its reset, as in the design
    function void flush(longint epoch);
      while (epochs.size() > 0 && epochs[0] < epoch) begin
        pop();
      end
    endfunction

    function bit waiting(longint epoch);
      return epochs.size() > 0 && epochs[0] == epoch;
    endfunction

    function logic [32:0] head();
      return (beats.size() > 0) ? beats[0] : '0;
    endfunction

    function longint older(longint epoch, longint cycle);
      longint count;
      count = 0;
      foreach (cycles[i]) begin
        if (epochs[i] == epoch && cycles[i] < cycle) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // requests of one channel that the reference has taken ahead of the design's replayed
  // handshake, or still owes after it
  class channel_guard;
    logic [35:0] owed [$];
    bit          ahead;

    function new();
      ahead = 0;
    endfunction

    function void clear();
      owed.delete();
      ahead = 0;
    endfunction

    function void step(logic design_valid, logic design_ready, logic [35:0] payload, logic reference_handshake);
      bit design_handshake;
      design_handshake = design_valid === 1'b1 && design_ready === 1'b1;
      if (owed.size() > 0) begin
        if (reference_handshake === 1'b1) begin
          void'(owed.pop_front());
        end
        if (design_handshake) begin
          owed.push_back(payload);
        end
      end else if (ahead) begin
        if (design_handshake || design_valid !== 1'b1) begin
          ahead = 0;
        end
      end else if (reference_handshake === 1'b1 && !design_handshake) begin
        ahead = 1;
      end else if (design_handshake && reference_handshake !== 1'b1) begin
        owed.push_back(payload);
      end
    endfunction

    // 0 follow the replay, 1 hold valid low, 2 present the owed request
    function logic [1:0] mode();
      return (owed.size() > 0) ? 2'd2 : (ahead ? 2'd1 : 2'd0);
    endfunction

    function logic [35:0] head();
      return (owed.size() > 0) ? owed[0] : '0;
    endfunction
  endclass

endpackage

module grade_compare (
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

  import grade_compare_pkg::*;

  // the two releases move their ports in different cycles, so they are compared by transfers.
  // the reference takes the AXI4-Lite master, the resets and the test pins LAG clk_core cycles
  // after the design (even, so that cfg_clk keeps its phase), and each stream's accepted beats
  // in order, as fast as its own ready allows. the beats so run ahead of its delayed commands:
  // it has taken every beat of a run before STOP or a reset reaches it, and none before the RUN
  // that opens it, whatever either side's ready timing. on the same wires without the delay, a
  // beat that the design took just before STOP would reach the reference only after the next
  // RUN, and its alignment would judge that event by other beats. its roi_ready lets record N
  // of an epoch go only after the design's record N, so it never runs ahead at the ROI port and
  // holds the same records where the bench stops a block that is not drained
  //
  // compared in order: each clk_core reset epoch's frames of ROI records (trigger record and
  // trailer exactly, each engine's triplet records as a set) and every AXI4-Lite write and read
  // response. not compared:
  // - ready and valid timing on every port, and scan_out, which carries nothing outside shift
  // - the order of triplet records within an engine's part, which the interface leaves free, and
  //   under the ROI limit which of the cut engine's records the frame carries (as many as the
  //   reference's, each one of that engine's records at the reference's collector)
  // - STATUS.drained, and the counters unless both sides read them after a STATUS read of
  //   stopped and drained with no CONTROL write or reset since, or from inside a clk_core reset,
  //   because in between they follow the progress of the search
  // - a response whose request came within RESET_WINDOW cycles after a reset input moved, or
  //   that a reset input overlapped, where a RUN may act or not and a read may return each bit
  //   as before or as during the reset
  // - records that a clk_core reset cut in the design where the reference, still busy at its
  //   own reset, had sent fewer
  // - the design's records and responses of the last IN_FLIGHT cycles of a run, which the
  //   reference has not given yet (at the end of a locked run, the last counter read)
  localparam int LAG = 8;
  localparam int CHANNELS = 5;
  localparam int IN_FLIGHT = LAG + 64;
  localparam int REPORTED = 40;

  // master side, replayed
  typedef struct packed {
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        scan_en;
    logic        test_mode;
    logic [19:0] scan_in;
    logic [11:0] awaddr;
    logic        awvalid;
    logic        awready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        wready;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        arready;
    logic        rready;
  } master_word;

  master_word line [LAG];
  master_word replay;

  initial begin
    for (int stage = 0; stage < LAG; stage++) begin
      line[stage] = '0;
    end
  end

  assign replay = line[LAG-1];

  // reference inputs
  logic [31:0]         feed_data [CHANNELS];
  logic [CHANNELS-1:0] feed_valid = '0;
  logic [CHANNELS-1:0] feed_last = '0;
  logic [CHANNELS-1:0] feed_ready;
  logic                reference_roi_ready = 1'b0;
  logic [1:0]          aw_mode = '0;
  logic [1:0]          w_mode = '0;
  logic [1:0]          ar_mode = '0;
  logic [35:0]         aw_owed = '0;
  logic [35:0]         w_owed = '0;
  logic [35:0]         ar_owed = '0;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      feed_data[channel] = '0;
    end
  end

  logic [11:0] reference_awaddr;
  logic        reference_awvalid;
  logic        reference_awready;
  logic [31:0] reference_wdata;
  logic [3:0]  reference_wstrb;
  logic        reference_wvalid;
  logic        reference_wready;
  logic [1:0]  reference_bresp;
  logic        reference_bvalid;
  logic [11:0] reference_araddr;
  logic        reference_arvalid;
  logic        reference_arready;
  logic [31:0] reference_rdata;
  logic [1:0]  reference_rresp;
  logic        reference_rvalid;
  logic [31:0] reference_roi_data;
  logic        reference_roi_valid;
  logic        reference_roi_last;
  logic [19:0] reference_scan_out;

  assign reference_awvalid = (aw_mode == 2'd2) || (aw_mode == 2'd0 && replay.awvalid);
  assign reference_awaddr = (aw_mode == 2'd2) ? aw_owed[11:0] : replay.awaddr;
  assign reference_wvalid = (w_mode == 2'd2) || (w_mode == 2'd0 && replay.wvalid);
  assign reference_wdata = (w_mode == 2'd2) ? w_owed[31:0] : replay.wdata;
  assign reference_wstrb = (w_mode == 2'd2) ? w_owed[35:32] : replay.wstrb;
  assign reference_arvalid = (ar_mode == 2'd2) || (ar_mode == 2'd0 && replay.arvalid);
  assign reference_araddr = (ar_mode == 2'd2) ? ar_owed[11:0] : replay.araddr;

  r13_roif u_reference (
    .clk_core,
    .cfg_clk,
    .rst_core_n(replay.rst_core_n),
    .rst_cfg_n(replay.rst_cfg_n),
    .hit0_data(feed_data[0]),
    .hit0_valid(feed_valid[0]),
    .hit0_last(feed_last[0]),
    .hit0_ready(feed_ready[0]),
    .hit1_data(feed_data[1]),
    .hit1_valid(feed_valid[1]),
    .hit1_last(feed_last[1]),
    .hit1_ready(feed_ready[1]),
    .hit2_data(feed_data[2]),
    .hit2_valid(feed_valid[2]),
    .hit2_last(feed_last[2]),
    .hit2_ready(feed_ready[2]),
    .hit3_data(feed_data[3]),
    .hit3_valid(feed_valid[3]),
    .hit3_last(feed_last[3]),
    .hit3_ready(feed_ready[3]),
    .trig_number(feed_data[4]),
    .trig_valid(feed_valid[4]),
    .trig_ready(feed_ready[4]),
    .roi_data(reference_roi_data),
    .roi_valid(reference_roi_valid),
    .roi_last(reference_roi_last),
    .roi_ready(reference_roi_ready),
    .s_axi_awaddr(reference_awaddr),
    .s_axi_awvalid(reference_awvalid),
    .s_axi_awready(reference_awready),
    .s_axi_wdata(reference_wdata),
    .s_axi_wstrb(reference_wstrb),
    .s_axi_wvalid(reference_wvalid),
    .s_axi_wready(reference_wready),
    .s_axi_bresp(reference_bresp),
    .s_axi_bvalid(reference_bvalid),
    .s_axi_bready(replay.bready),
    .s_axi_araddr(reference_araddr),
    .s_axi_arvalid(reference_arvalid),
    .s_axi_arready(reference_arready),
    .s_axi_rdata(reference_rdata),
    .s_axi_rresp(reference_rresp),
    .s_axi_rvalid(reference_rvalid),
    .s_axi_rready(replay.rready),
    .scan_en(replay.scan_en),
    .test_mode(replay.test_mode),
    .scan_in(replay.scan_in),
    .scan_out(reference_scan_out)
  );

  // bookkeeping
  longint       cycle = 0;
  longint       mismatches = 0;
  longint       records_compared = 0;
  longint       responses_paired = 0;
  longint       responses_compared = 0;
  longint       responses_near_reset = 0;
  longint       counters_compared = 0;
  longint       counters_skipped = 0;
  longint       records_cut = 0;
  longint       frames_limited = 0;
  longint       parts_pooled = 0;
  longint       transfers = 0;
  bit           reference_busy = 0;
  logic         reference_reset_input = 1'b0;

  roi_side      dut_roi = new();
  roi_side      reference_roi = new();
  axi_side      dut_axi = new();
  axi_side      reference_axi = new();
  channel_guard aw_guard = new();
  channel_guard w_guard = new();
  channel_guard ar_guard = new();

  transfer_queue feeds [CHANNELS];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      feeds[channel] = new();
    end
  end

  // the reference's collector input, one frame at a time
  logic [31:0]  chain_open [$];
  roi_frame     chain_frames [$];

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= REPORTED) begin
      $display("grade compare mismatch: %s", text);
      $error("grade compare mismatch");
    end
  endfunction

  // records of one engine, sorted: in a frame those between the trigger record and the
  // trailer, or to the end of a frame cut by a reset; in a pool all
  function automatic void engine_part(input logic [31:0] words [$], input int engine, input int first, input int last,
                                      output logic [31:0] part [$]);
    part.delete();
    for (int i = first; i < last; i++) begin
      if (int'(words[i][31:30]) == engine) begin
        part.push_back(words[i]);
      end
    end
    part.sort();
  endfunction

  // whether every record of a sorted part is also in a sorted pool, counted with repeats
  function automatic bit contained(input logic [31:0] part [$], input logic [31:0] pool [$]);
    int j;
    j = 0;
    foreach (part[i]) begin
      while (j < pool.size() && pool[j] < part[i]) begin
        j++;
      end
      if (j >= pool.size() || pool[j] !== part[i]) begin
        return 0;
      end
      j++;
    end
    return 1;
  endfunction

  function automatic void compare_frames(roi_frame dut_frame, roi_frame reference_frame);
    logic [31:0] dut_part [$];
    logic [31:0] reference_part [$];
    logic [31:0] pool_part [$];
    string       frame_text;
    int          previous;
    frame_text = $sformatf("frame of epoch %0d starting at record %0d", dut_frame.epoch, dut_frame.first);

    // a frame cut by a clk_core reset: the reference, which never runs ahead, may have sent fewer
    if (!dut_frame.complete || !reference_frame.complete) begin
      if (reference_frame.complete || reference_frame.words.size() > dut_frame.words.size()) begin
        mismatch($sformatf("roi record %0d: %s has %0d records in the design, cut by a reset, and %0d in the reference",
                           dut_frame.first, frame_text, dut_frame.words.size(), reference_frame.words.size()));
        return;
      end
      if (reference_frame.words.size() > 0 && dut_frame.words[0] !== reference_frame.words[0]) begin
        mismatch($sformatf("roi record %0d: trigger record of a %s cut by a reset: dut %h, reference %h", dut_frame.first,
                           frame_text, dut_frame.words[0], reference_frame.words[0]));
      end
      for (int engine = 0; engine < 4; engine++) begin
        engine_part(dut_frame.words, engine, 1, dut_frame.words.size() - int'(dut_frame.complete), dut_part);
        engine_part(reference_frame.words, engine, 1, reference_frame.words.size(), reference_part);
        if (!contained(reference_part, dut_part)) begin
          mismatch($sformatf("roi record %0d: engine %0d records of a %s cut by a reset: the reference's %0d are not among the design's %0d",
                             dut_frame.first, engine, frame_text, reference_part.size(), dut_part.size()));
        end
      end
      records_compared += reference_frame.words.size();
      records_cut += dut_frame.words.size() - reference_frame.words.size();
      return;
    end

    records_compared += dut_frame.words.size();
    if (reference_frame.words[reference_frame.words.size() - 1][27] === 1'b1) begin
      frames_limited++;
    end
    if (dut_frame.words.size() != reference_frame.words.size()) begin
      mismatch($sformatf("roi record %0d: %s has %0d records in the design and %0d in the reference", dut_frame.first,
                         frame_text, dut_frame.words.size(), reference_frame.words.size()));
    end
    if (dut_frame.words[0] !== reference_frame.words[0]) begin
      mismatch($sformatf("roi record %0d: trigger record: dut %h, reference %h", dut_frame.first, dut_frame.words[0],
                         reference_frame.words[0]));
    end
    if (dut_frame.words[dut_frame.words.size() - 1] !== reference_frame.words[reference_frame.words.size() - 1]) begin
      mismatch($sformatf("roi record %0d: trailer of the %s: dut %h, reference %h", dut_frame.first + dut_frame.words.size() - 1,
                         frame_text, dut_frame.words[dut_frame.words.size() - 1], reference_frame.words[reference_frame.words.size() - 1]));
    end

    // engines in order
    previous = 0;
    for (int i = 1; i < dut_frame.words.size() - 1; i++) begin
      if (int'(dut_frame.words[i][31:30]) < previous) begin
        mismatch($sformatf("roi record %0d: engine %0d after engine %0d in the %s: dut %h", dut_frame.first + i,
                           dut_frame.words[i][31:30], previous, frame_text, dut_frame.words[i]));
        break;
      end
      previous = int'(dut_frame.words[i][31:30]);
    end

    // each engine's part as a set; under the ROI limit the cut part is the design's choice
    for (int engine = 0; engine < 4; engine++) begin
      engine_part(dut_frame.words, engine, 1, dut_frame.words.size() - 1, dut_part);
      engine_part(reference_frame.words, engine, 1, reference_frame.words.size() - 1, reference_part);
      if (dut_part == reference_part) begin
        continue;
      end
      if (reference_frame.words[reference_frame.words.size() - 1][27] === 1'b1 && reference_frame.pooled &&
          dut_part.size() == reference_part.size()) begin
        engine_part(reference_frame.pool, engine, 0, reference_frame.pool.size(), pool_part);
        if (contained(dut_part, pool_part)) begin
          parts_pooled++;
          continue;
        end
      end
      for (int i = 0; i < dut_part.size() || i < reference_part.size(); i++) begin
        if (i >= dut_part.size() || i >= reference_part.size() || dut_part[i] !== reference_part[i]) begin
          mismatch($sformatf("roi record %0d: engine %0d record %0d of %0d (sorted) in the %s: dut %s, reference %s",
                             dut_frame.first, engine, i, dut_part.size(), frame_text,
                             (i < dut_part.size()) ? $sformatf("%h", dut_part[i]) : "none",
                             (i < reference_part.size()) ? $sformatf("%h", reference_part[i]) : "none"));
          break;
        end
      end
    end
  endfunction

  // frames of the same epoch in order; what is left of an epoch that the reference has closed
  // was cut by its reset
  function automatic void match_frames(longint closed_epoch);
    while (dut_roi.frames.size() > 0 && reference_roi.frames.size() > 0) begin
      roi_frame dut_frame;
      roi_frame reference_frame;
      dut_frame = dut_roi.frames[0];
      reference_frame = reference_roi.frames[0];
      if (reference_frame.epoch < dut_frame.epoch) begin
        mismatch($sformatf("roi record %0d: the reference sent a frame of %0d records (trigger %h) that the design never sent",
                           reference_frame.first, reference_frame.words.size(), reference_frame.words[0]));
        void'(reference_roi.frames.pop_front());
      end else if (dut_frame.epoch < reference_frame.epoch) begin
        left_frame(dut_roi.frames.pop_front());
      end else begin
        compare_frames(dut_frame, reference_frame);
        void'(dut_roi.frames.pop_front());
        void'(reference_roi.frames.pop_front());
      end
    end
    while (dut_roi.frames.size() > 0 && dut_roi.frames[0].epoch <= closed_epoch) begin
      left_frame(dut_roi.frames.pop_front());
    end
  endfunction

  function automatic void left_frame(roi_frame dut_frame);
    if (reference_busy) begin
      records_cut += dut_frame.words.size();
    end else begin
      mismatch($sformatf("roi record %0d: the design sent a frame of %0d records (trigger %h) in epoch %0d, which the reference never sent though it held nothing at its reset",
                         dut_frame.first, dut_frame.words.size(), dut_frame.words[0], dut_frame.epoch));
    end
  endfunction

  function automatic void compare_responses(axi_response dut_response, axi_response reference_response);
    logic [31:0] mask;
    logic [9:0]  word;
    string       kind;
    kind = dut_response.write ? "write" : "read";
    responses_paired++;
    if (dut_response.write != reference_response.write || dut_response.addr !== reference_response.addr) begin
      mismatch($sformatf("axi response %0d: dut %s at %h, reference %s at %h", responses_paired, kind, dut_response.addr,
                         reference_response.write ? "write" : "read", reference_response.addr));
      return;
    end
    if (dut_response.near_reset || reference_response.near_reset) begin
      responses_near_reset++;
      return;
    end
    responses_compared++;
    word = dut_response.addr[11:2];
    mask = '1;
    if (!dut_response.write && word == STATUS_WORD) begin
      mask = ~32'h2;
    end
    if (!dut_response.write && word >= FIRST_COUNTER_WORD && word <= LAST_COUNTER_WORD) begin
      if ((dut_response.settled && reference_response.settled) || (dut_response.in_reset && reference_response.in_reset)) begin
        counters_compared++;
      end else begin
        counters_skipped++;
        mask = '0;
      end
    end
    if (dut_response.resp !== reference_response.resp || (!dut_response.write && (dut_response.data & mask) !== (reference_response.data & mask))) begin
      if (dut_response.write) begin
        mismatch($sformatf("axi write response %0d at %h (data %h): dut resp %0d, reference resp %0d",
                           responses_paired, dut_response.addr, dut_response.data, dut_response.resp, reference_response.resp));
      end else begin
        mismatch($sformatf("axi read response %0d at %h: dut %h resp %0d, reference %h resp %0d", responses_paired,
                           dut_response.addr, dut_response.data, dut_response.resp, reference_response.data, reference_response.resp));
      end
    end
  endfunction

  function automatic void left_response(axi_response response, string side);
    if (response.near_reset) begin
      responses_near_reset++;
    end else begin
      mismatch($sformatf("axi %s response at %h (%h resp %0d) of cfg_clk epoch %0d only in the %s",
                         response.write ? "write" : "read", response.addr, response.data, response.resp, response.epoch,
                         side));
    end
  endfunction

  function automatic void match_responses();
    while (dut_axi.done.size() > 0 && reference_axi.done.size() > 0) begin
      if (dut_axi.done[0].epoch < reference_axi.done[0].epoch) begin
        left_response(dut_axi.done.pop_front(), "design");
      end else if (reference_axi.done[0].epoch < dut_axi.done[0].epoch) begin
        left_response(reference_axi.done.pop_front(), "reference");
      end else begin
        compare_responses(dut_axi.done[0], reference_axi.done[0]);
        void'(dut_axi.done.pop_front());
        void'(reference_axi.done.pop_front());
      end
    end
  endfunction

  always @(posedge clk_core) begin
    axi_bus dut_bus;
    axi_bus reference_bus;
    bit     cfg_edge;
    cfg_edge = cfg_clk === 1'b1;
    cycle++;

    line[0] <= '{rst_core_n: rst_core_n, rst_cfg_n: rst_cfg_n, scan_en: scan_en, test_mode: test_mode, scan_in: scan_in,
                 awaddr: s_axi_awaddr, awvalid: s_axi_awvalid, awready: s_axi_awready, wdata: s_axi_wdata,
                 wstrb: s_axi_wstrb, wvalid: s_axi_wvalid, wready: s_axi_wready, bready: s_axi_bready,
                 araddr: s_axi_araddr, arvalid: s_axi_arvalid, arready: s_axi_arready, rready: s_axi_rready};
    for (int stage = 1; stage < LAG; stage++) begin
      line[stage] <= line[stage-1];
    end

    dut_axi.resets(cycle, rst_core_n, rst_cfg_n);
    reference_axi.resets(cycle, replay.rst_core_n, replay.rst_cfg_n);

    // design: beats and records
    void'(dut_roi.step_reset(rst_core_n));
    if (dut_roi.epoch > 0) begin
      if (hit0_valid === 1'b1 && hit0_ready === 1'b1) begin
        feeds[0].push({hit0_last, hit0_data}, dut_roi.epoch, cycle);
      end
      if (hit1_valid === 1'b1 && hit1_ready === 1'b1) begin
        feeds[1].push({hit1_last, hit1_data}, dut_roi.epoch, cycle);
      end
      if (hit2_valid === 1'b1 && hit2_ready === 1'b1) begin
        feeds[2].push({hit2_last, hit2_data}, dut_roi.epoch, cycle);
      end
      if (hit3_valid === 1'b1 && hit3_ready === 1'b1) begin
        feeds[3].push({hit3_last, hit3_data}, dut_roi.epoch, cycle);
      end
      if (trig_valid === 1'b1 && trig_ready === 1'b1) begin
        feeds[4].push({1'b0, trig_number}, dut_roi.epoch, cycle);
      end
      if (roi_valid === 1'b1 && roi_ready === 1'b1) begin
        void'(dut_roi.record(cycle, roi_data, roi_last));
      end
    end

    // reference: beats taken, records, its collector's input
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (feed_valid[channel] && feed_ready[channel] === 1'b1) begin
        feeds[channel].pop();
        transfers++;
      end
    end
    if (reference_roi.epoch > 0) begin
      if (u_reference.u_collector.chain_valid === 1'b1 && u_reference.u_collector.chain_ready === 1'b1) begin
        if (u_reference.u_collector.chain_token === 1'b1) begin
          roi_frame chain;
          chain = new(reference_roi.epoch, 0);
          chain.words = chain_open;
          chain_frames.push_back(chain);
          chain_open.delete();
        end else begin
          chain_open.push_back(u_reference.u_collector.chain_data);
        end
      end
      if (reference_roi_valid === 1'b1 && reference_roi_ready) begin
        roi_frame done;
        done = reference_roi.record(cycle, reference_roi_data, reference_roi_last);
        if (done != null && chain_frames.size() > 0) begin
          done.pool = chain_frames[0].words;
          done.pooled = 1;
          void'(chain_frames.pop_front());
        end
      end
    end

    // the reference's own reset: what it still held may have left the design before
    if (replay.rst_core_n !== 1'b1 && reference_reset_input === 1'b1) begin
      reference_busy = u_reference.west_idle[0] !== 1'b1 || reference_roi_valid === 1'b1 || chain_open.size() > 0 ||
                       reference_roi.open != null;
    end
    reference_reset_input = replay.rst_core_n;
    if (reference_roi.step_reset(replay.rst_core_n)) begin
      chain_open.delete();
      chain_frames.delete();
      match_frames(reference_roi.epoch - 1);
    end else begin
      match_frames(-1);
    end

    // next beats: only those of the reference's own epoch, older ones are lost to its reset
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [32:0] beat;
      feeds[channel].flush(reference_roi.epoch);
      beat = feeds[channel].head();
      feed_valid[channel] <= feeds[channel].waiting(reference_roi.epoch);
      feed_data[channel] <= beat[31:0];
      feed_last[channel] <= beat[32];
    end

    // record N of an epoch leaves the reference only after the design's record N
    reference_roi_ready <= reference_roi.taken_in(reference_roi.epoch) < dut_roi.taken_in(reference_roi.epoch);

    if (cfg_edge) begin
      dut_bus = '{awvalid: s_axi_awvalid, awready: s_axi_awready, awaddr: s_axi_awaddr, wvalid: s_axi_wvalid,
                     wready: s_axi_wready, wdata: s_axi_wdata, wstrb: s_axi_wstrb, bvalid: s_axi_bvalid,
                     bready: s_axi_bready, bresp: s_axi_bresp, arvalid: s_axi_arvalid, arready: s_axi_arready,
                     araddr: s_axi_araddr, rvalid: s_axi_rvalid, rready: s_axi_rready, rdata: s_axi_rdata,
                     rresp: s_axi_rresp};
      reference_bus = '{awvalid: reference_awvalid, awready: reference_awready, awaddr: reference_awaddr,
                        wvalid: reference_wvalid, wready: reference_wready, wdata: reference_wdata,
                        wstrb: reference_wstrb, bvalid: reference_bvalid, bready: replay.bready,
                        bresp: reference_bresp, arvalid: reference_arvalid, arready: reference_arready,
                        araddr: reference_araddr, rvalid: reference_rvalid, rready: replay.rready,
                        rdata: reference_rdata, rresp: reference_rresp};
      dut_axi.step(cycle, rst_cfg_n, dut_bus);
      reference_axi.step(cycle, replay.rst_cfg_n, reference_bus);
      match_responses();

      // the reference's requests follow the replayed design's handshakes one for one
      if (replay.rst_cfg_n !== 1'b1) begin
        aw_guard.clear();
        w_guard.clear();
        ar_guard.clear();
      end else begin
        aw_guard.step(replay.awvalid, replay.awready, 36'(replay.awaddr), reference_awvalid && reference_awready);
        w_guard.step(replay.wvalid, replay.wready, 36'({replay.wstrb, replay.wdata}), reference_wvalid && reference_wready);
        ar_guard.step(replay.arvalid, replay.arready, 36'(replay.araddr), reference_arvalid && reference_arready);
      end
      aw_mode <= aw_guard.mode();
      aw_owed <= aw_guard.head();
      w_mode <= w_guard.mode();
      w_owed <= w_guard.head();
      ar_mode <= ar_guard.mode();
      ar_owed <= ar_guard.head();
    end
  end

  final begin
    longint left;
    match_frames(-1);
    match_responses();

    // the end: all that the design gave must have come from the reference, unless so recent
    // that it may still be on its way through the reference, which runs LAG cycles behind
    while (dut_roi.frames.size() > 0 || dut_roi.open != null) begin
      roi_frame dut_frame;
      if (dut_roi.frames.size() > 0) begin
        dut_frame = dut_roi.frames.pop_front();
      end else begin
        dut_frame = dut_roi.open;
        dut_roi.open = null;
      end
      if (dut_frame.ended < cycle - IN_FLIGHT) begin
        mismatch($sformatf("roi record %0d: the design sent a frame of %0d records (trigger %h) that the reference never sent",
                           dut_frame.first, dut_frame.words.size(), dut_frame.words[0]));
      end
    end
    while (reference_roi.frames.size() > 0) begin
      roi_frame reference_frame;
      reference_frame = reference_roi.frames.pop_front();
      mismatch($sformatf("roi record %0d: the reference sent a frame of %0d records (trigger %h) that the design never sent",
                         reference_frame.first, reference_frame.words.size(), reference_frame.words[0]));
    end
    if (reference_roi_valid === 1'b1 && reference_roi.epoch == dut_roi.epoch &&
        dut_roi.last_record < cycle - IN_FLIGHT) begin
      mismatch($sformatf("roi record %0d: the reference holds record %h, which the design never sent", dut_roi.records,
                         reference_roi_data));
    end
    left = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      left += feeds[channel].older(reference_roi.epoch, cycle - IN_FLIGHT);
    end
    if (left > 0) begin
      mismatch($sformatf("%0d beats that the design accepted were never taken by the reference", left));
    end
    while (dut_axi.done.size() > 0) begin
      axi_response response;
      response = dut_axi.done.pop_front();
      if (response.finish < cycle - IN_FLIGHT) begin
        left_response(response, "design");
      end
    end
    while (reference_axi.done.size() > 0) begin
      left_response(reference_axi.done.pop_front(), "reference");
    end
    if (records_compared == 0 || responses_compared == 0) begin
      mismatch("nothing was compared");
    end

    $display("grade compare: %0d roi records, %0d axi responses, %0d mismatches", records_compared, responses_compared,
             mismatches);
    $display("grade compare notes: %0d beats replayed, %0d records cut by resets, %0d frames cut by the ROI limit (%0d parts with other records of the same engine), %0d counter reads compared and %0d not, %0d responses beside a reset not compared",
             transfers, records_cut, frames_limited, parts_pooled, counters_compared, counters_skipped, responses_near_reset);
  end

endmodule

bind roif grade_compare u_grade_compare (.*);
