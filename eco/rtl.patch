--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -66,18 +66,16 @@
   assign status_word = {16'b0, status_stalled, 4'b0, status_bad_opcode, status_core_reset,
     cfg_pending || config_written, status_idle};
 
+  // The offset words are write-only and read as zero, forwarded writes included.
   always_comb begin
     case (index)
-      3'd0: read_value = {offset[31:1], 1'b1};
-      3'd1: read_value = offset[63:32];
-      3'd2: read_value = offset[95:64];
-      3'd3: read_value = offset[127:96];
+      3'd0, 3'd1, 3'd2, 3'd3: read_value = '0;
       3'd4: read_value = tweak[31:0];
       3'd5: read_value = tweak[63:32];
       STATUS_INDEX: read_value = status_word;
       default: read_value = {31'b0, hold};
     endcase
-    if (forward) begin
+    if (forward && index[2]) begin
       read_value = written_value;
     end
   end
@@ -106,7 +104,7 @@
   // Data phase writes, one clock gate a word, which also opens for the reset value
   assign word_written = fab_reset_n ? written_value : '0;
 
-  // Offset bit 0 always reads 1, so it has no register.
+  // Offset bit 0 is always 1, so it has no register.
   for (genvar word = 0; word < 6; word++) begin : g_word
     localparam int LOW = (word == 0) ? 1 : 0;
 
