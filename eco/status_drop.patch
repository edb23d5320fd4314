--- a/rtl/sfb_input_buffer.sv
+++ b/rtl/sfb_input_buffer.sv
@@ -36,7 +36,8 @@
   // FIFO STATE AND EVENTS
   output logic [BINS*6-1:0]     fifo_fill,
   output logic                  underflow,
-  output logic                  overflow
+  output logic                  overflow,
+  output logic                  disabled_drop
 );
 
   // Fills hold the signed sample count plus DEFICIT_LIMIT, so 0 is the deepest deficit,
@@ -198,9 +199,11 @@
     if (!rst_n) begin
       underflow <= 1'b0;
       overflow <= 1'b0;
+      disabled_drop <= 1'b0;
     end else begin
       underflow <= |starved;
       overflow <= port_valid_q & ~accept;
+      disabled_drop <= port_valid_q & ~bin_enabled;
     end
   end
 
--- a/rtl/sfb_pkg.sv
+++ b/rtl/sfb_pkg.sv
@@ -41,10 +41,12 @@
   localparam int STATUS_UNDERFLOW = 4;
   localparam int STATUS_OVERFLOW = 5;
   localparam int STATUS_LATE_STROBE = 6;
-  localparam int STATUS_BITS = 7;
+  localparam int STATUS_DISABLED_DROP = 7;
+  localparam int STATUS_BITS = 8;
 
   // RING
   localparam int FRAME_BITS = 40;
   localparam logic [31:0] RING_ID_BASE = 32'h5346_4200;
+  localparam logic [3:0] METAL_REVISION = 4'd1;  // STATUS bits 31:28
 
 endpackage
--- a/rtl/sfb_ring.sv
+++ b/rtl/sfb_ring.sv
@@ -113,7 +113,8 @@
       ADDRESS_ENABLE_LO: read_value = staged_enabled_low_q;
       ADDRESS_ENABLE_HI: read_value = staged_enabled_high_q;
       ADDRESS_DIVIDED: read_value = {{(32 - GROUPS){1'b0}}, staged_divided_q};
-      ADDRESS_STATUS: read_value = {23'd0, pending, write_refused_q, status_capture_q};
+      ADDRESS_STATUS: read_value = {METAL_REVISION, 18'd0, status_capture_q[STATUS_DISABLED_DROP], pending, write_refused_q,
+                                    status_capture_q[STATUS_LATE_STROBE:0]};
       default: read_value = '0;
     endcase
   end
--- a/rtl/sfb_scheduler.sv
+++ b/rtl/sfb_scheduler.sv
@@ -24,6 +24,7 @@
   input  logic [BINS*6-1:0]      fifo_fill,
   input  logic                   fifo_underflow,
   input  logic                   fifo_overflow,
+  input  logic                   fifo_disabled_drop,
   output logic [BINS-1:0]        plan_enabled,
   output logic [BINS-1:0]        shadow_enabled,
   output logic                   strobe_ready,
@@ -875,6 +876,7 @@
   logic refused_q;
   logic underflow_q;
   logic overflow_q;
+  logic disabled_drop_q;
   logic late_strobe_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -885,6 +887,7 @@
       refused_q <= 1'b0;
       underflow_q <= 1'b0;
       overflow_q <= 1'b0;
+      disabled_drop_q <= 1'b0;
       late_strobe_q <= 1'b0;
     end else begin
       command_taken_q <= command_request & (command_taken_q | command_take);
@@ -893,6 +896,7 @@
       refused_q <= commit_refused | (refused_q & ~commit_legal & ~clear);
       underflow_q <= fifo_underflow | coarse_underflow | (underflow_q & ~clear);
       overflow_q <= fifo_overflow | (overflow_q & ~clear);
+      disabled_drop_q <= fifo_disabled_drop | (disabled_drop_q & ~clear);
       late_strobe_q <= (strobe & swap_q) | (late_strobe_q & ~clear);
     end
   end
@@ -906,6 +910,7 @@
     status_word[STATUS_UNDERFLOW] = underflow_q;
     status_word[STATUS_OVERFLOW] = overflow_q;
     status_word[STATUS_LATE_STROBE] = late_strobe_q;
+    status_word[STATUS_DISABLED_DROP] = disabled_drop_q;
   end
 
 endmodule
--- a/rtl/woad_sfb.sv
+++ b/rtl/woad_sfb.sv
@@ -79,6 +79,7 @@
   logic [BINS*6-1:0] fifo_fill;
   logic              fifo_underflow;
   logic              fifo_overflow;
+  logic              fifo_disabled_drop;
   logic [GROUPS-1:0] coarse_ready;
   logic              coarse_underflow;
   logic [GROUPS-1:0] coarse_drop;
@@ -145,7 +146,8 @@
     .fifo_zero(fifo_zero),
     .fifo_fill(fifo_fill),
     .underflow(fifo_underflow),
-    .overflow(fifo_overflow)
+    .overflow(fifo_overflow),
+    .disabled_drop(fifo_disabled_drop)
   );
 
   sfb_scheduler #(
@@ -167,6 +169,7 @@
     .fifo_fill(fifo_fill),
     .fifo_underflow(fifo_underflow),
     .fifo_overflow(fifo_overflow),
+    .fifo_disabled_drop(fifo_disabled_drop),
     .plan_enabled(plan_enabled),
     .shadow_enabled(shadow_enabled),
     .strobe_ready(strobe_ready),
