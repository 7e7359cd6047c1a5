--- a/rtl/fec_encoder.sv
+++ b/rtl/fec_encoder.sv
@@ -12,14 +12,30 @@
   output logic [127:0]         out_data
 );
 
+  localparam logic [7:0] OA2 = 8'h28;
+
   logic info;
   logic parity_clk;
   logic payload_error;
   logic [15:0][7:0] parity;
   logic [127:0] block;
+  logic frame_start;
+  logic [127:0] encoder_data;
 
   assign info = in_tag.col < 8'(otu4_pkg::INFO_BLOCKS);
 
+  // Encode OA2 in FAS byte 5 of row 0
+  // The multilane adaptation writes the LLM over this byte after the FEC, so a sink
+  // puts OA2 back before it decodes. The data register still takes the LLM.
+  assign frame_start = in_tag.row == 2'd0 && in_tag.col == 8'd0;
+
+  always_comb begin
+    encoder_data = in_data;
+    if (frame_start) begin
+      encoder_data[87:80] = OA2;
+    end
+  end
+
   // Gate the parity registers to valid slots
   // Reset opens the gate too, because the parity registers clear synchronously.
   clock_gate u_parity_gate (
@@ -35,7 +51,7 @@
       .clk   (parity_clk),
       .reset (reset),
       .info  (info),
-      .data  (in_data[127 - 8*i -: 8]),
+      .data  (encoder_data[127 - 8*i -: 8]),
       .parity(parity[i])
     );
   end
