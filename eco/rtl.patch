--- a/rtl/saic_ring.sv
+++ b/rtl/saic_ring.sv
@@ -12,7 +12,8 @@
   input  logic        frame_strobe,
   output logic [39:0] config_slots,
   output logic        config_ready,
-  input  logic [7:0]  status
+  input  logic [7:0]  status,
+  output logic [1:0]  clear_pulse
 );
 
   // tsc 0 and llr_shift 2 in every slot
@@ -138,6 +139,39 @@
     end
   end
 
+  // status clear requests, sent with the next configuration copy
+  // Only an update sampled together with a shift clears, so that the write
+  // and read procedures, which never raise both, leave the status alone.
+  logic       clear_update;
+  logic [1:0] clear_request;
+  logic [1:0] clear_pending;
+  logic [1:0] clear_pending_next;
+  logic [1:0] clear_transfer;
+
+  assign clear_update = update_request && shift_request;
+  assign clear_request = clear_update ? chain[41:40] : 2'b00;
+
+  always_comb begin
+    clear_pending_next = clear_pending | clear_request;
+    if (copy_start) begin
+      clear_pending_next = clear_request;
+    end
+  end
+
+  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      clear_pending <= 2'b00;
+    end else begin
+      clear_pending <= clear_pending_next;
+    end
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (config_idle) begin
+      clear_transfer <= clear_pending;
+    end
+  end
+
   // status copy, receiving side
   logic status_request;
   logic status_request_ring;
@@ -217,6 +251,17 @@
     end
   end
 
+  // clear pulses, one cycle per captured copy
+  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
+    if (!eq_rst_n) begin
+      clear_pulse <= 2'b00;
+    end else if (copy_capture) begin
+      clear_pulse <= clear_transfer;
+    end else begin
+      clear_pulse <= 2'b00;
+    end
+  end
+
   // apply the first copy after a reset at once, later ones at a strobe
   assign apply = received_pending && (strobe || !config_applied);
 
--- a/rtl/saic_intake.sv
+++ b/rtl/saic_intake.sv
@@ -22,7 +22,8 @@
   output logic [2:0]  burst_slot,
   output logic [2:0]  burst_tsc,
   output logic [1:0]  burst_llr_shift,
-  output logic        cut_seen
+  output logic        cut_seen,
+  input  logic        clear_cut
 );
 
   localparam int FIFO_DEPTH = 8;
@@ -96,6 +97,8 @@
       end
       if (burst_start && burst_open) begin
         cut_seen <= 1'b1;
+      end else if (clear_cut) begin
+        cut_seen <= 1'b0;
       end
     end
   end
--- a/rtl/saic_llr_out.sv
+++ b/rtl/saic_llr_out.sv
@@ -22,6 +22,7 @@
   output logic [2:0]  llr_slot,
   output logic [23:0] llr_data,
   output logic        late,
+  input  logic        clear_late,
   output logic [5:0]  bursts_sent
 );
 
@@ -122,15 +123,11 @@
       read_buffer <= 1'b0;
       read_word <= 5'd0;
       beat_slot <= 3'd0;
-      late <= 1'b0;
     end else if (due) begin
       reading <= 1'b1;
       read_buffer <= head_buffer;
       read_word <= 5'd0;
       beat_slot <= head_slot;
-      if (!head_complete && !mark_head) begin
-        late <= 1'b1;
-      end
     end else if (reading) begin
       read_word <= read_word + 5'd1;
       if (read_word == LAST_WORD) begin
@@ -139,6 +136,17 @@
     end
   end
 
+  // sticky late flag; a late head in the same cycle as a clear sets it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late <= 1'b0;
+    end else if (due && !head_complete && !mark_head) begin
+      late <= 1'b1;
+    end else if (clear_late) begin
+      late <= 1'b0;
+    end
+  end
+
   // give reads the memory port ahead of trellis writes
   assign write_grant = !reading;
   assign ram_enable = reading || write_request;
--- a/rtl/serifos_saic.sv
+++ b/rtl/serifos_saic.sv
@@ -62,6 +62,7 @@
   logic [39:0] config_slots;
   logic        config_ready;
   logic [7:0]  status;
+  logic [1:0]  clear_pulse;
 
   saic_ring u_ring (
     .clk_ring(clk_ring),
@@ -75,7 +76,8 @@
     .frame_strobe(frame_strobe),
     .config_slots(config_slots),
     .config_ready(config_ready),
-    .status(status)
+    .status(status),
+    .clear_pulse(clear_pulse)
   );
 
   // sample intake
@@ -114,7 +116,8 @@
     .burst_slot(burst_slot),
     .burst_tsc(burst_tsc),
     .burst_llr_shift(burst_llr_shift),
-    .cut_seen(cut_seen)
+    .cut_seen(cut_seen),
+    .clear_cut(clear_pulse[1])
   );
 
   // pass sequencing and memory ports
@@ -389,6 +392,7 @@
     .llr_slot(llr_slot),
     .llr_data(llr_data),
     .late(late),
+    .clear_late(clear_pulse[0]),
     .bursts_sent(bursts_sent)
   );
 
