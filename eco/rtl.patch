diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-25 06:26:30.651995354 +0000
+++ b/rtl/axi_regs.sv	2026-12-25 06:26:38.161776637 +0000
@@ -34,12 +34,14 @@
   input  logic                    core_drained,
   input  logic                    core_in_reset,
   input  logic [6:0][31:0]        counters,
+  input  logic [31:0]             roi_discarded,
 
   output logic [CIRCLE_TOL_W-1:0] circle_tol,
   output logic [Z_TOL_W-1:0]      z_tol,
   output logic [RATIO_W-1:0]      radius_ratio,
   output logic [MARGIN_W-1:0]     margin,
   output logic [2:0][2*EDGE_W-1:0] edges,
+  output logic [LIMIT_W-1:0]      roi_limit,
   output logic                    run_strobe,
   output logic                    stop_strobe
 );
@@ -55,7 +57,9 @@
   localparam logic [9:0] ADDR_EDGE1 = 10'h008;
   localparam logic [9:0] ADDR_EDGE2 = 10'h009;
   localparam logic [9:0] ADDR_EDGE3 = 10'h00A;
+  localparam logic [9:0] ADDR_ROI_LIMIT = 10'h00B;
   localparam logic [9:0] ADDR_COUNTER0 = 10'h010;
+  localparam logic [9:0] ADDR_ROI_DISCARDED = 10'h017;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -118,7 +122,7 @@
   // write decode
   wire config_open = ~core_running & core_drained & ~core_in_reset;
   wire write_control = (write_addr == ADDR_CONTROL);
-  wire write_config = (write_addr >= ADDR_CIRCLE_TOL) & (write_addr <= ADDR_EDGE3);
+  wire write_config = (write_addr >= ADDR_CIRCLE_TOL) & (write_addr <= ADDR_ROI_LIMIT);
   wire command_stop = write_data[1];
   wire command_run = write_data[0] & ~write_data[1];
   wire control_ok = ~command_run | config_open;
@@ -188,6 +192,15 @@
     assign edges[i] = value;
   end
 
+  // the ROI limit holds its value through a multiplexer, with no clock gate of its own
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      roi_limit <= '0;
+    end else if (config_write & (write_addr == ADDR_ROI_LIMIT)) begin
+      roi_limit <= write_data[LIMIT_W-1:0];
+    end
+  end
+
   // commands, one cfg_clk cycle each
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -237,6 +250,8 @@
       ADDR_EDGE1: read_value = edge_word(edges[0]);
       ADDR_EDGE2: read_value = edge_word(edges[1]);
       ADDR_EDGE3: read_value = edge_word(edges[2]);
+      ADDR_ROI_LIMIT: read_value = 32'(roi_limit);
+      ADDR_ROI_DISCARDED: read_value = roi_discarded;
       default: read_mapped = 1'b0;
     endcase
     for (int i = 0; i < 7; i++) begin
diff -ruN a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
--- a/rtl/cfg_sync.sv	2026-12-25 06:26:30.652116401 +0000
+++ b/rtl/cfg_sync.sv	2026-12-25 06:26:38.163472076 +0000
@@ -12,12 +12,14 @@
   input  logic [RATIO_W-1:0]          radius_ratio,
   input  logic [MARGIN_W-1:0]         margin,
   input  logic [2:0][2*EDGE_W-1:0]    edges,
+  input  logic [LIMIT_W-1:0]          roi_limit,
 
   output logic [CIRCLE_TOL_W-1:0]     core_circle_tol,
   output logic [Z_TOL_W-1:0]          core_z_tol,
   output logic [RATIO_W-1:0]          core_radius_ratio,
   output logic [MARGIN_W-1:0]         core_margin,
   output logic [2:0][2*EDGE_W-1:0]    core_edges,
+  output logic [LIMIT_W-1:0]          core_roi_limit,
   output logic                        running,
   output logic                        run_pulse,
 
@@ -28,8 +30,10 @@
   input  logic                        event_dropped,
   input  logic                        trigger_dropped,
   input  logic                        resync,
+  input  logic                        record_discarded,
   input  logic                        snapshot_idle,
   output logic [6:0][31:0]            counters,
+  output logic [31:0]                 roi_discarded,
   output logic                        drained
 );
 
@@ -99,6 +103,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_roi_limit <= '0;
+    end else if (run_now) begin
+      core_roi_limit <= roi_limit;
+    end
+  end
+
   // status counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -114,6 +126,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      roi_discarded <= '0;
+    end else begin
+      roi_discarded <= roi_discarded + 32'(record_discarded);
+    end
+  end
+
   // drained
   logic [3:0] settle;
 
diff -ruN a/rtl/collector.sv b/rtl/collector.sv
--- a/rtl/collector.sv	2026-12-25 06:26:30.652215276 +0000
+++ b/rtl/collector.sv	2026-12-25 07:12:27.503994732 +0000
@@ -16,27 +16,60 @@
   output logic        roi_valid,
   output logic        roi_last,
   input  logic        roi_ready,
+  input  logic [roif_pkg::LIMIT_W-1:0] roi_limit,
 
   output logic        frame_sent,
   output logic        triplet_sent,
+  output logic        record_discarded,
   output logic        idle
 );
 
   localparam int FRAMES = 8;
 
+  // triplet records of the frame taken from the chain so far, and whether the limit cut it.
+  // a record past the limit is marked as it enters and dropped at the head, and the
+  // frame's token takes the flag and the limit as its count, so that roi_ready reaches
+  // none of this
+  logic [roif_pkg::LIMIT_W-1:0] kept;
+  logic truncated;
+
+  wire chain_take = chain_valid & chain_ready;
+  wire limited = (roi_limit != '0);
+  wire at_limit = limited & (kept == roi_limit);
+  wire chain_drop = ~chain_token & at_limit;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kept <= '0;
+      truncated <= 1'b0;
+    end else if (chain_take & chain_token) begin
+      kept <= '0;
+      truncated <= 1'b0;
+    end else if (chain_take & chain_drop) begin
+      truncated <= 1'b1;
+    end else if (chain_take & limited) begin
+      kept <= kept + 1'b1;
+    end
+  end
+
+  wire [31:0] chain_entry = chain_token
+    ? {chain_data[31:28], truncated, chain_data[26:20], truncated ? roif_pkg::COUNT_W'(roi_limit) : chain_data[19:0]}
+    : chain_data;
+
   // records of all engines, each event closed by its token
   logic [31:0] body_data;
   logic        body_token;
+  logic        body_drop;
   logic        body_valid;
   logic        body_pop;
 
-  skid_buffer #(.WIDTH(33)) u_chain (
+  skid_buffer #(.WIDTH(34)) u_chain (
     .clk,
     .rst_n,
-    .in_data({chain_token, chain_data}),
+    .in_data({chain_drop, chain_token, chain_entry}),
     .in_valid(chain_valid),
     .in_ready(chain_ready),
-    .out_data({body_token, body_data}),
+    .out_data({body_drop, body_token, body_data}),
     .out_valid(body_valid),
     .out_ready(body_pop)
   );
@@ -95,11 +128,13 @@
   wire load = roi_ready | ~roi_valid;
   wire frame_waiting = (frame_count != 4'd0);
   wire send_trigger = header_next & frame_waiting;
-  wire send_record = ~header_next & body_valid & ~body_token;
+  wire body_record = ~header_next & body_valid & ~body_token;
+  wire discard = body_record & body_drop;
+  wire send_record = body_record & ~body_drop;
   wire send_trailer = ~header_next & body_valid & body_token;
 
   assign frame_pop = load & send_trigger;
-  assign body_pop = load & ~header_next & body_valid;
+  assign body_pop = (load & ~header_next & body_valid) | discard;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -134,6 +169,7 @@
 
   assign frame_sent = roi_valid & roi_ready & roi_last;
   assign triplet_sent = roi_valid & roi_ready & roi_triplet;
+  assign record_discarded = discard;
 
   assign idle = ~roi_valid & ~body_valid & ~frame_waiting & header_next;
 
diff -ruN a/rtl/roif.sv b/rtl/roif.sv
--- a/rtl/roif.sv	2026-12-25 06:26:30.652984839 +0000
+++ b/rtl/roif.sv	2026-12-25 06:26:48.637409534 +0000
@@ -90,6 +90,8 @@
   logic                     running;
   logic                     drained;
   logic [6:0][31:0]         counters;
+  logic [LIMIT_W-1:0]       roi_limit;
+  logic [31:0]              roi_discarded;
 
   axi_regs u_regs (
     .clk(cfg_clk),
@@ -116,11 +118,13 @@
     .core_drained(drained),
     .core_in_reset(~core_rst_n),
     .counters,
+    .roi_discarded,
     .circle_tol,
     .z_tol,
     .radius_ratio,
     .margin,
     .edges,
+    .roi_limit,
     .run_strobe,
     .stop_strobe
   );
@@ -131,12 +135,14 @@
   logic [RATIO_W-1:0]       core_radius_ratio;
   logic [MARGIN_W-1:0]      core_margin;
   logic [2:0][2*EDGE_W-1:0] core_edges;
+  logic [LIMIT_W-1:0]       core_roi_limit;
   logic                     run_pulse;
 
   logic [ENGINES-1:0][2:0]  west_layer3;
   logic [ENGINES-1:0][2:0]  west_overflow;
   logic [ENGINES-1:0][4:0]  west_east_counts;
   logic [ENGINES-1:0]       west_idle;
+  logic [ENGINES-1:0]       west_discarded;
 
   cfg_sync u_sync (
     .clk(clk_core),
@@ -149,11 +155,13 @@
     .radius_ratio,
     .margin,
     .edges,
+    .roi_limit,
     .core_circle_tol,
     .core_z_tol,
     .core_radius_ratio,
     .core_margin,
     .core_edges,
+    .core_roi_limit,
     .running,
     .run_pulse,
     .layer3_hits(west_layer3[0]),
@@ -163,8 +171,10 @@
     .event_dropped(west_east_counts[0][2]),
     .trigger_dropped(west_east_counts[0][1]),
     .resync(west_east_counts[0][0]),
+    .record_discarded(west_discarded[0]),
     .snapshot_idle(west_idle[0]),
     .counters,
+    .roi_discarded,
     .drained
   );
 
@@ -175,6 +185,7 @@
   logic [ENGINES-1:0][MARGIN_W-1:0]     strip_margin;
   logic [ENGINES-1:0][2*EDGE_W-1:0]     strip_edge_left;
   logic [ENGINES-1:0][2*EDGE_W-1:0]     strip_edge_right;
+  logic [ENGINES-1:0][LIMIT_W-1:0]      strip_roi_limit;
 
   logic [2*EDGE_W-1:0] edge1_at1;
   logic [2*EDGE_W-1:0] edge2_at1;
@@ -187,6 +198,7 @@
   assign strip_run_pulse[0] = run_pulse;
   assign strip_engine_cfg[0] = {core_circle_tol, core_z_tol, core_radius_ratio};
   assign strip_margin[0] = core_margin;
+  assign strip_roi_limit[0] = core_roi_limit;
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -201,6 +213,7 @@
   always_ff @(posedge clk_core) begin
     strip_engine_cfg[ENGINES-1:1] <= strip_engine_cfg[ENGINES-2:0];
     strip_margin[ENGINES-1:1] <= strip_margin[ENGINES-2:0];
+    strip_roi_limit[ENGINES-1:1] <= strip_roi_limit[ENGINES-2:0];
     edge1_at1 <= core_edges[0];
     edge2_at1 <= core_edges[1];
     edge3_at1 <= core_edges[2];
@@ -807,6 +820,7 @@
 
   logic frame_sent;
   logic triplet_sent;
+  logic record_discarded;
   logic collector_idle;
 
   collector u_collector (
@@ -824,8 +838,10 @@
     .roi_valid,
     .roi_last,
     .roi_ready,
+    .roi_limit(strip_roi_limit[ENGINES-1]),
     .frame_sent,
     .triplet_sent,
+    .record_discarded,
     .idle(collector_idle)
   );
 
@@ -938,16 +954,19 @@
       west_overflow <= '0;
       west_east_counts <= '0;
       west_idle <= '1;
+      west_discarded <= '0;
     end else begin
       west_layer3[ENGINES-1] <= 3'(layer3_drop[ENGINES-1]);
       west_overflow[ENGINES-1] <= 3'(stat_overflow[ENGINES-1]);
       west_east_counts[ENGINES-1] <= {frame_sent, triplet_sent, event_dropped, trigger_dropped, resync};
       west_idle[ENGINES-1] <= east_idle & idle_delayed[ENGINES-1];
+      west_discarded[ENGINES-1] <= record_discarded;
       for (int s = 0; s < ENGINES - 1; s++) begin
         west_layer3[s] <= west_layer3[s+1] + 3'(layer3_drop[s]);
         west_overflow[s] <= west_overflow[s+1] + 3'(stat_overflow[s]);
         west_east_counts[s] <= west_east_counts[s+1];
         west_idle[s] <= west_idle[s+1] & idle_delayed[s];
+        west_discarded[s] <= west_discarded[s+1];
       end
     end
   end
diff -ruN a/rtl/roif_pkg.sv b/rtl/roif_pkg.sv
--- a/rtl/roif_pkg.sv	2026-12-25 06:26:30.653060531 +0000
+++ b/rtl/roif_pkg.sv	2026-12-25 06:26:38.159508644 +0000
@@ -8,7 +8,7 @@
 
   // identification
   localparam logic [15:0] ID_MAGIC = 16'h524F;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // hit word fields
   localparam int COORD_W = 10;
@@ -35,6 +35,7 @@
   localparam int MARGIN_W = 12;
   localparam int EDGE_W = 12;
   localparam int EDGE_FRAC = 10;
+  localparam int LIMIT_W = 12;
 
   // record widths
   localparam int TRIP_W = 30;
