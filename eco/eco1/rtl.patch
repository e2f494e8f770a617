diff -ruN a/rtl/top/mlse_top.sv b/rtl/top/mlse_top.sv
--- a/rtl/top/mlse_top.sv
+++ b/rtl/top/mlse_top.sv
@@ -80,6 +80,8 @@
     logic [255:0]         dec_bit;
     logic [1023:0]        dec_rel;
     logic [1:0]           unused_scan;
+    logic                 slip;
+    logic [15:0]          slip_gray;
 
     // clock trees, scan_clk in shift mode
     mlse_clock_mux u_core_clock_mux (
@@ -142,7 +144,8 @@
         .half_rate_now (half_rate_now),
         .ready         (ready),
         .rate_half     (rate_half),
-        .top_loaded    (top_loaded)
+        .top_loaded    (top_loaded),
+        .slip_gray     (slip_gray)
     );
 
     // rate changes and upper tile clocks
@@ -215,7 +218,16 @@
         .fec_valid    (fec_valid),
         .fec_data     (fec_data),
         .fec_min_rel  (fec_min_rel),
-        .fec_weak_idx (fec_weak_idx)
+        .fec_weak_idx (fec_weak_idx),
+        .slip         (slip)
+    );
+
+    mlse_top_slip_counter u_slip_counter (
+        .clk     (core_clock),
+        .reset   (core_reset),
+        .scan_en (scan_en),
+        .slip    (slip),
+        .gray    (slip_gray)
     );
 
     // tiles, ring in order and scan chains 0 to 7 and 10
diff -ruN a/rtl/top/mlse_top_config.sv b/rtl/top/mlse_top_config.sv
--- a/rtl/top/mlse_top_config.sv
+++ b/rtl/top/mlse_top_config.sv
@@ -15,7 +15,8 @@
     input  logic        half_rate_now,
     input  logic        ready,
     output logic        rate_half,
-    output logic        top_loaded
+    output logic        top_loaded,
+    input  logic [15:0] slip_gray
 );
 
     localparam logic [7:0] ADDR_NODE_ID = 8'h00;
@@ -23,6 +24,7 @@
     localparam logic [7:0] ADDR_STATUS = 8'h02;
     localparam logic [7:0] ADDR_LOADED = 8'h03;
     localparam logic [7:0] ADDR_RATE = 8'h04;
+    localparam logic [7:0] ADDR_SLIP_COUNT = 8'h05;
 
     localparam logic [15:0] NODE_ID = 16'hA500;
 
@@ -48,6 +50,8 @@
     logic        shadow_enable;
     logic        shadow_clk;
     logic        shadow_rate;
+    logic [15:0] slip_gray_ring;
+    logic [15:0] slip_count;
     logic [15:0] read_value;
     logic [14:0] unused_wdata;
 
@@ -88,6 +92,20 @@
         ack_seen <= ack_ring;
     end
 
+    // slip count from the core side, one Gray bit a slip
+    mlse_sync #(.WIDTH(16)) u_slip_sync (
+        .clk (ring_clk),
+        .d   (slip_gray),
+        .q   (slip_gray_ring)
+    );
+
+    always_comb begin
+        slip_count[15] = slip_gray_ring[15];
+        for (int bit_index = 14; bit_index >= 0; bit_index--) begin
+            slip_count[bit_index] = slip_count[bit_index + 1] ^ slip_gray_ring[bit_index];
+        end
+    end
+
     assign ack_event = ack_ring ^ ack_seen;
 
     // commit toggle, pending flag and error flag
@@ -138,6 +156,7 @@
                                        loaded_ring, commit_pending};
             ADDR_LOADED: read_value = {8'h00, tile_loaded_ring};
             ADDR_RATE: read_value = {15'h0000, shadow_rate};
+            ADDR_SLIP_COUNT: read_value = core_in_reset ? 16'h0000 : slip_count;
             default: read_value = 16'h0000;
         endcase
     end
diff -ruN a/rtl/top/mlse_top_gearbox.sv b/rtl/top/mlse_top_gearbox.sv
--- a/rtl/top/mlse_top_gearbox.sv
+++ b/rtl/top/mlse_top_gearbox.sv
@@ -15,7 +15,8 @@
     output logic [25:0]   fec_valid,
     output logic [259:0]  fec_data,
     output logic [103:0]  fec_min_rel,
-    output logic [103:0]  fec_weak_idx
+    output logic [103:0]  fec_weak_idx,
+    output logic          slip
 );
 
     localparam int LANES = 26;
@@ -75,6 +76,10 @@
     assign realign = locked & (~aligned | (side_phase != predicted));
     assign follow = aligned & ~realign;
 
+    // a word that moves the phase of an aligned gearbox
+    // The realign term alone stays high in the idle cycles after a locked word, so the word's valid qualifies it.
+    assign slip = side_valid & realign & aligned & ~clear & ~reset;
+
     // symbol count, shift and new residue of the word
     always_comb begin
         start = 5'd0;
diff -ruN a/rtl/top/mlse_top_slip_counter.sv b/rtl/top/mlse_top_slip_counter.sv
--- /dev/null
+++ b/rtl/top/mlse_top_slip_counter.sv
@@ -0,0 +1,35 @@
+// Phase-slip counter
+
+module mlse_top_slip_counter (
+    input  logic        clk,
+    input  logic        reset,
+    input  logic        scan_en,
+    input  logic        slip,
+    output logic [15:0] gray
+);
+
+    logic [15:0] count;
+    logic [15:0] count_next;
+    logic        count_clk;
+
+    assign count_next = count + 16'd1;
+
+    // The reset opens the gate too, because a gate enabled by the slip alone would keep the count through a reset.
+    mlse_clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      (slip | reset),
+        .test_enable (scan_en),
+        .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+        if (reset) begin
+            count <= 16'd0;
+            gray <= 16'd0;
+        end else begin
+            count <= count_next;
+            gray <= count_next ^ (count_next >> 1);
+        end
+    end
+
+endmodule
