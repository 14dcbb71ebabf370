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
+++ b/rtl/cfg_sync.sv	2026-12-25 07:29:31.873658995 +0000
@@ -28,8 +28,10 @@
   input  logic                        event_dropped,
   input  logic                        trigger_dropped,
   input  logic                        resync,
+  input  logic                        record_discarded,
   input  logic                        snapshot_idle,
   output logic [6:0][31:0]            counters,
+  output logic [31:0]                 roi_discarded,
   output logic                        drained
 );
 
@@ -114,6 +116,14 @@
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
+++ b/rtl/collector.sv	2026-12-25 07:29:31.878415264 +0000
@@ -16,14 +16,62 @@
   output logic        roi_valid,
   output logic        roi_last,
   input  logic        roi_ready,
+  input  logic        run_pulse,
+  input  logic [roif_pkg::LIMIT_W-1:0] roi_limit,
 
   output logic        frame_sent,
   output logic        triplet_sent,
+  output logic        record_discarded,
   output logic        idle
 );
 
   localparam int FRAMES = 8;
 
+  // triplet records of the frame taken from the chain so far, and whether the limit cut it.
+  // a record past the limit is taken and dropped as it arrives, whatever the receiver holds,
+  // and the frame's token takes the flag and the limit as its count as it enters
+  logic [roif_pkg::LIMIT_W-1:0] kept;
+  logic truncated;
+  logic receiver_ready;
+
+  // clk_core copy of the limit, loaded by RUN as it reaches the east end. the block is
+  // drained when RUN is taken and the register is written only while it is stopped, so the
+  // configuration register is steady from RUN on and no record meets the copy before it loads
+  logic [roif_pkg::LIMIT_W-1:0] limit;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limit <= '0;
+    end else if (run_pulse) begin
+      limit <= roi_limit;
+    end
+  end
+
+  wire limited = (limit != '0);
+  wire at_limit = limited & (kept == limit);
+  wire chain_drop = chain_valid & ~chain_token & at_limit;
+  wire chain_enter = chain_valid & ~chain_drop & receiver_ready;
+
+  assign chain_ready = receiver_ready | chain_drop;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kept <= '0;
+      truncated <= 1'b0;
+    end else if (chain_enter & chain_token) begin
+      kept <= '0;
+      truncated <= 1'b0;
+    end else if (chain_drop) begin
+      truncated <= 1'b1;
+    end else if (chain_enter & limited) begin
+      kept <= kept + 1'b1;
+    end
+  end
+
+  wire [31:0] chain_entry = chain_token
+    ? {chain_data[31:28], truncated, chain_data[26:20], truncated ? roif_pkg::COUNT_W'(limit) : chain_data[19:0]}
+    : chain_data;
+
   // records of all engines, each event closed by its token
   logic [31:0] body_data;
   logic        body_token;
@@ -33,9 +81,9 @@
   skid_buffer #(.WIDTH(33)) u_chain (
     .clk,
     .rst_n,
-    .in_data({chain_token, chain_data}),
-    .in_valid(chain_valid),
-    .in_ready(chain_ready),
+    .in_data({chain_token, chain_entry}),
+    .in_valid(chain_valid & ~chain_drop),
+    .in_ready(receiver_ready),
     .out_data({body_token, body_data}),
     .out_valid(body_valid),
     .out_ready(body_pop)
@@ -134,6 +182,7 @@
 
   assign frame_sent = roi_valid & roi_ready & roi_last;
   assign triplet_sent = roi_valid & roi_ready & roi_triplet;
+  assign record_discarded = chain_drop;
 
   assign idle = ~roi_valid & ~body_valid & ~frame_waiting & header_next;
 
diff -ruN a/rtl/roif.sv b/rtl/roif.sv
--- a/rtl/roif.sv	2026-12-25 06:26:30.652984839 +0000
+++ b/rtl/roif.sv	2026-12-25 07:29:31.877394921 +0000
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
@@ -137,6 +141,7 @@
   logic [ENGINES-1:0][2:0]  west_overflow;
   logic [ENGINES-1:0][4:0]  west_east_counts;
   logic [ENGINES-1:0]       west_idle;
+  logic [ENGINES-1:0]       west_discarded;
 
   cfg_sync u_sync (
     .clk(clk_core),
@@ -163,8 +168,10 @@
     .event_dropped(west_east_counts[0][2]),
     .trigger_dropped(west_east_counts[0][1]),
     .resync(west_east_counts[0][0]),
+    .record_discarded(west_discarded[0]),
     .snapshot_idle(west_idle[0]),
     .counters,
+    .roi_discarded,
     .drained
   );
 
@@ -807,6 +814,7 @@
 
   logic frame_sent;
   logic triplet_sent;
+  logic record_discarded;
   logic collector_idle;
 
   collector u_collector (
@@ -824,8 +832,11 @@
     .roi_valid,
     .roi_last,
     .roi_ready,
+    .run_pulse(strip_run_pulse[ENGINES-1]),
+    .roi_limit,
     .frame_sent,
     .triplet_sent,
+    .record_discarded,
     .idle(collector_idle)
   );
 
@@ -938,16 +949,19 @@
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
