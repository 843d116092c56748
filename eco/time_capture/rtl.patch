--- a/rtl/ccb_apb_slave.sv
+++ b/rtl/ccb_apb_slave.sv
@@ -59,6 +59,7 @@
     case (spine_word)
       10'h000: spine_listed = 1'b1;                                           // BRIDGE_ID
       10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045: spine_listed = 1'b1;   // time base
+      10'h046, 10'h047: spine_listed = 1'b1;                                  // time capture
       10'h080, 10'h081: spine_listed = 1'b1;                                  // PHY control
       default: spine_listed = 1'b0;
     endcase
--- a/rtl/ccb_time_base.sv
+++ b/rtl/ccb_time_base.sv
@@ -32,6 +32,8 @@
   localparam logic [7:0] FRAME_NUMBER_WORD = 8'h43;
   localparam logic [7:0] SYNC_ERRORS_WORD = 8'h44;
   localparam logic [7:0] TIME_COUNT_WORD = 8'h45;
+  localparam logic [7:0] CAPTURE_FRAME_WORD = 8'h46;
+  localparam logic [7:0] CAPTURE_POSITION_WORD = 8'h47;
 
   // FRAME TIMING PORT REGISTERS
   logic sync_in;
@@ -195,6 +197,24 @@
     end
   end
 
+  // TIME CAPTURE
+  // A read of TIME_COUNT loads the frame number and position of the cycle whose count it returns.
+  logic capture_load;
+  logic [11:0] capture_frame;
+  logic [23:0] capture_position;
+
+  assign capture_load = spine_select && !spine_write && spine_word == TIME_COUNT_WORD;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      capture_frame <= '0;
+      capture_position <= '0;
+    end else if (capture_load) begin
+      capture_frame <= local_frame_number;
+      capture_position <= position;
+    end
+  end
+
   // READ DATA
   always_ff @(posedge core_clk) begin
     time_rdata <= '0;
@@ -206,6 +226,8 @@
         FRAME_NUMBER_WORD: time_rdata <= {20'h0, local_frame_number};
         SYNC_ERRORS_WORD: time_rdata <= {16'h0, sync_errors};
         TIME_COUNT_WORD: time_rdata <= time_count;
+        CAPTURE_FRAME_WORD: time_rdata <= {20'h0, capture_frame};
+        CAPTURE_POSITION_WORD: time_rdata <= {8'h0, capture_position};
         default: time_rdata <= '0;
       endcase
     end
