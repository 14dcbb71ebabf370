module event_align
  import roif_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [ENGINES-1:0]       mark_valid,
  input  logic [ENGINES-1:0][15:0] mark_number,
  output logic [ENGINES-1:0]       release_valid,
  output logic                     release_runon,
  output logic                     release_drop,

  input  logic [31:0]              trig_number,
  input  logic                     trig_valid,
  output logic                     trig_pop,

  output logic [31:0]              frame_number,
  output logic                     frame_valid,
  input  logic                     frame_ready,

  input  logic                     run_pulse,
  input  logic [ENGINES-1:0]       event_open,

  output logic                     event_dropped,
  output logic                     trigger_dropped,
  output logic                     resync,
  output logic                     idle
);

  // held markers
  logic [ENGINES-1:0]       held;
  logic [ENGINES-1:0][15:0] marker;
  logic                     clean;

  // a is older than b when (b - a) mod 65536 lies in 1 to 32767
  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] gap;
    gap = b - a;
    return (gap != 16'd0) & ~gap[15];
  endfunction

  wire all_held = &held;

  logic [ENGINES-1:0] differs;
  logic [ENGINES-1:0] behind;
  logic [15:0]        gap;

  // one difference per pair gives both directions
  always_comb begin
    differs = '0;
    behind = '0;
    gap = '0;
    for (int i = 0; i < ENGINES; i++) begin
      differs[i] = (marker[i] != marker[0]);
      for (int j = i + 1; j < ENGINES; j++) begin
        gap = marker[j] - marker[i];
        behind[i] = behind[i] | ((gap != 16'd0) & ~gap[15]);
        behind[j] = behind[j] | (gap[15] & (gap[14:0] != 15'd0));
      end
    end
  end

  // two sets exactly half the number range apart have no older one: release those unlike stream 0
  wire markers_differ = |differs;
  wire [ENGINES-1:0] run_on = (behind != '0) ? behind : differs;

  // trigger head against the common marker
  wire [15:0] trig_low = trig_number[15:0];
  wire trig_equal = (trig_low == marker[0]);
  wire trig_older = older(trig_low, marker[0]);

  wire resolve_differ = all_held & markers_differ;
  wire resolve_equal = all_held & ~markers_differ & trig_valid;
  wire discard_trigger = resolve_equal & trig_older;
  wire keep = resolve_equal & trig_equal & clean & frame_ready;
  wire drop_matched = resolve_equal & trig_equal & ~clean;
  wire drop_newer = resolve_equal & ~trig_equal & ~trig_older;
  wire release_all = keep | drop_matched | drop_newer;

  assign trig_pop = discard_trigger | keep | drop_matched;
  assign frame_valid = keep;
  assign frame_number = trig_number;

  wire [ENGINES-1:0] released = resolve_differ ? run_on : {ENGINES{release_all}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      clean <= 1'b0;
      release_valid <= '0;
      release_runon <= 1'b0;
      release_drop <= 1'b0;
      event_dropped <= 1'b0;
      trigger_dropped <= 1'b0;
      resync <= 1'b0;
    end else begin
      held <= (held & ~released) | mark_valid;
      if (run_pulse & ((event_open != '0) | (held != '0))) begin
        clean <= 1'b0;
      end else if (resolve_differ) begin
        clean <= 1'b0;
      end else if (drop_matched | drop_newer) begin
        clean <= 1'b1;
      end
      release_valid <= released;
      release_runon <= resolve_differ;
      release_drop <= drop_matched | drop_newer;
      event_dropped <= drop_matched | drop_newer;
      trigger_dropped <= discard_trigger | drop_matched;
      resync <= resolve_differ;
    end
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_marker
    logic marker_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk,
      .enable(mark_valid[k]),
      .test_enable(scan_en),
      .gated_clk(marker_clk)
    );

    always_ff @(posedge marker_clk) begin
      value <= mark_number[k];
    end

    assign marker[k] = value;
  end

  // nothing that it holds can be resolved, and no release is on its way
  assign idle = ~(all_held & (markers_differ | trig_valid)) & (release_valid == '0);

endmodule
