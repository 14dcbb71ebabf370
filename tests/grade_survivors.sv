module engine_idle_check (
  input logic clk_core,
  input logic rst_core_n,
  input logic hit_valid,
  input logic hit_ready,
  input logic hit_last,
  input logic hit_drop,
  input logic trip_valid,
  input logic trip_ready,
  input logic trip_last,
  input logic stat_idle
);

  // stat_idle is the registered idle of the cycle before, and idle needs an empty input skid
  // buffer, no event in the banks or the search and an empty match queue and output register.
  // so when it reads 1, every kept marker taken up to the edge before has had its end record
  // taken, and trip_valid was low. only the partition's ports are read, because the sign-off's
  // mutant builds flatten the partition and keep nothing else of it
  longint cycle = 0;
  longint markers = 0;
  longint ends = 0;
  longint markers_before = 0;
  longint ends_before = 0;
  logic   trip_valid_before = 1'b0;
  int     quiet = 0;
  longint judged = 0;
  longint idle_seen = 0;
  int     violations = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 5) begin
      $display("engine idle violation in %m at edge %0d: %s", cycle, text);
      $error("engine idle violation");
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
  end

  // the partition stays in reset for two edges after its pin rises, with its ports closed
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      quiet = 0;
      markers = 0;
      ends = 0;
      markers_before = 0;
      ends_before = 0;
      trip_valid_before = 1'b0;
    end else begin
      if (quiet >= 4) begin
        judged++;
        if (stat_idle === 1'b1) begin
          idle_seen++;
          if (markers_before != ends_before) begin
            violation($sformatf("stat_idle is 1 with %0d kept events taken and %0d end records given",
                                markers_before, ends_before));
          end
          if (trip_valid_before !== 1'b0) begin
            violation("stat_idle is 1 one cycle after trip_valid was high");
          end
        end else if (stat_idle !== 1'b0) begin
          violation($sformatf("stat_idle is %b", stat_idle));
        end
      end else begin
        quiet++;
      end
      markers_before = markers;
      ends_before = ends;
      trip_valid_before = trip_valid;
      if (hit_valid === 1'b1 && hit_ready === 1'b1 && hit_last === 1'b1 && hit_drop === 1'b0) begin
        markers++;
      end
      if (trip_valid === 1'b1 && trip_ready === 1'b1 && trip_last === 1'b1) begin
        ends++;
      end
    end
  end

  final begin
    $display("engine idle: %0d cycles judged, %0d idle, %0d kept events, %0d end records, %0d violations, %m",
             judged, idle_seen, markers, ends, violations);
    if (idle_seen == 0) begin
      $display("engine idle violation in %m: stat_idle never judged high");
      $error("engine idle violation");
    end
  end

endmodule

module drained_check (
  input logic        clk_core,
  input logic        cfg_clk,
  input logic        rst_core_n,
  input logic        rst_cfg_n,
  input logic        roi_valid,
  input logic [3:0]  hit_ready,
  input logic        trig_ready,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready
);

  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;

  // once STATUS reads stopped and drained, no port may open and no record may leave until
  // the next CONTROL write or a reset, since nothing is left that could move
  longint cycle = 0;
  logic   read_status = 1'b0;
  logic   drained_seen = 1'b0;
  longint drained_reads = 0;
  longint cycles_judged = 0;
  int     violations = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 5) begin
      $display("drained violation in %m at edge %0d: %s", cycle, text);
      $error("drained violation");
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
  end

  // cfg_clk rises with every second clk_core edge, so the falling clk_core edge inside its
  // high phase sees each cfg_clk cycle once
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
      drained_seen = 1'b0;
      if (rst_cfg_n !== 1'b1) begin
        read_status = 1'b0;
      end
    end else begin
      if (drained_seen) begin
        cycles_judged++;
        if (roi_valid !== 1'b0) begin
          violation("roi_valid is high after STATUS read drained");
        end
        if (hit_ready !== 4'b0000 || trig_ready !== 1'b0) begin
          violation($sformatf("hit_ready %b trig_ready %b after STATUS read drained", hit_ready, trig_ready));
        end
      end
      if (cfg_clk === 1'b1) begin
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_awaddr[11:2] == CONTROL_WORD) begin
          drained_seen = 1'b0;
        end
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
          read_status = (s_axi_araddr[11:2] == STATUS_WORD);
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          if (read_status && s_axi_rresp === 2'b00 && s_axi_rdata[2:0] === 3'b010) begin
            drained_seen = 1'b1;
            drained_reads++;
          end
          read_status = 1'b0;
        end
      end
    end
  end

  final begin
    $display("drained: %0d STATUS reads of drained, %0d cycles judged after them, %0d violations, %m",
             drained_reads, cycles_judged, violations);
  end

endmodule

module drained_state_check #(
  parameter int ENGINES = 4
) (
  input logic               clk_core,
  input logic               rst_core_n,
  input logic               core_rst_n,
  input logic               running,
  input logic               drained,
  input logic [ENGINES-1:0] strip_idle,
  input logic               east_idle,
  input logic [ENGINES-1:0] stat_idle
);

  // drained says that nothing is left that could move, and only a RUN moves anything after a
  // stop, so while it is high every strip, the east end and every engine must be idle. this
  // judges the register itself in every cycle, also where no STATUS read samples it
  longint cycle = 0;
  int     quiet = 0;
  longint judged = 0;
  longint drained_cycles = 0;
  int     violations = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 5) begin
      $display("drained state violation in %m at edge %0d: %s", cycle, text);
      $error("drained state violation");
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
  end

  // the engines enter and leave reset two edges after the top level
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1 || core_rst_n !== 1'b1) begin
      quiet = 0;
    end else if (quiet < 4) begin
      quiet++;
    end else begin
      judged++;
      if (drained === 1'b1 && running === 1'b0) begin
        drained_cycles++;
        if (strip_idle !== '1 || east_idle !== 1'b1 || stat_idle !== '1) begin
          violation($sformatf("drained is 1 with strip idle %b, east idle %b, engine stat_idle %b",
                              strip_idle, east_idle, stat_idle));
        end
      end else if (drained !== 1'b0 && drained !== 1'b1) begin
        violation($sformatf("drained is %b", drained));
      end
    end
  end

  final begin
    $display("drained state: %0d cycles judged, %0d drained while stopped, %0d violations, %m",
             judged, drained_cycles, violations);
  end

endmodule

bind sector_engine engine_idle_check u_engine_idle_check (
  .clk_core(clk_core),
  .rst_core_n(rst_core_n),
  .hit_valid(hit_valid),
  .hit_ready(hit_ready),
  .hit_last(hit_last),
  .hit_drop(hit_drop),
  .trip_valid(trip_valid),
  .trip_ready(trip_ready),
  .trip_last(trip_last),
  .stat_idle(stat_idle)
);

bind roif drained_check u_drained_check (
  .clk_core(clk_core),
  .cfg_clk(cfg_clk),
  .rst_core_n(rst_core_n),
  .rst_cfg_n(rst_cfg_n),
  .roi_valid(roi_valid),
  .hit_ready({hit3_ready, hit2_ready, hit1_ready, hit0_ready}),
  .trig_ready(trig_ready),
  .s_axi_awaddr(s_axi_awaddr),
  .s_axi_awvalid(s_axi_awvalid),
  .s_axi_awready(s_axi_awready),
  .s_axi_araddr(s_axi_araddr),
  .s_axi_arvalid(s_axi_arvalid),
  .s_axi_arready(s_axi_arready),
  .s_axi_rdata(s_axi_rdata),
  .s_axi_rresp(s_axi_rresp),
  .s_axi_rvalid(s_axi_rvalid),
  .s_axi_rready(s_axi_rready)
);

bind roif drained_state_check u_drained_state_check (
  .clk_core(clk_core),
  .rst_core_n(rst_core_n),
  .core_rst_n(core_rst_n),
  .running(running),
  .drained(drained),
  .strip_idle(strip_idle),
  .east_idle(east_idle),
  .stat_idle(stat_idle)
);
