--- a/rtl/hsd_regbank.v
+++ b/rtl/hsd_regbank.v
@@ -77,8 +77,9 @@
     localparam [5:0] WORD_SEGMENT_WORDS = 6'h0B;
     localparam [5:0] WORD_WORDS_READ    = 6'h0C;
     localparam [5:0] WORD_ERROR_WORD    = 6'h0D;
+    localparam [5:0] WORD_IRQ_STATUS    = 6'h0E;
 
-    localparam [31:0] BLOCK_ID    = 32'h4853_4402;
+    localparam [31:0] BLOCK_ID    = 32'h4853_4403;
     localparam [2:0]  LANES_FIELD = LANES;
 
     // ------------------------------------------------------------------------
@@ -441,6 +442,10 @@
             WORD_ERROR_WORD: begin
                 read_value = error_position;
             end
+            WORD_IRQ_STATUS: begin
+                read_value = {29'd0, status_refused & irq_enable[2], status_error & irq_enable[1],
+                              status_done & irq_enable[0]};
+            end
             default: begin
                 read_value = 32'd0;
             end
