--- a/rtl/hsd_bit_window.v
+++ b/rtl/hsd_bit_window.v
@@ -28,6 +28,7 @@
     output wire         stream_done,
     output wire         bits_left,
     output wire         drained,
+    output wire         buffered,
     output reg  [31:0]  words_read
 );
 
@@ -130,5 +131,6 @@
     assign stream_done = ended && !buffer_valid;
     assign bits_left   = (fill != 8'd0) || buffer_valid || (words_read != cfg_segment_words);
     assign drained     = ended;
+    assign buffered    = buffer_valid;
 
 endmodule
--- a/rtl/hsd_control.v
+++ b/rtl/hsd_control.v
@@ -33,6 +33,8 @@
     output reg         error,
     output reg  [1:0]  error_cause,
     output reg  [31:0] words_read,
+    output reg  [31:0] error_word,
+    output reg  [1:0]  error_step,
 
     // Pass units
     output reg         decode_start,
@@ -55,6 +57,8 @@
     input  wire        decode_error,
     input  wire [1:0]  decode_error_cause,
     input  wire [31:0] decode_words_read,
+    input  wire [31:0] decode_error_word,
+    input  wire [1:0]  decode_error_step,
     input  wire        reconstruct_done
 );
 
@@ -96,6 +100,8 @@
             error <= 1'b0;
             error_cause <= 2'd0;
             words_read <= 32'd0;
+            error_word <= 32'd0;
+            error_step <= 2'd0;
         end else begin
             if (start_take) begin
                 busy <= 1'b1;
@@ -114,6 +120,8 @@
 
             if (pass_end && !pass) begin
                 words_read <= decode_words_read;
+                error_word <= decode_error_word;
+                error_step <= decode_error_step;
             end
         end
     end
--- a/rtl/hsd_entropy_decoder.v
+++ b/rtl/hsd_entropy_decoder.v
@@ -23,6 +23,8 @@
     output reg         error,
     output reg  [1:0]  error_cause,
     output wire [31:0] words_read,
+    output reg  [31:0] error_word,
+    output reg  [1:0]  error_step,
 
     // Compressed segment in, last word first
     input  wire [63:0] s_code_tdata,
@@ -114,6 +116,7 @@
     wire         stream_done;
     wire         bits_left;
     wire         drained;
+    wire         buffered;
     reg  [6:0]   shift;
 
     hsd_bit_window u_window (
@@ -136,6 +139,7 @@
         .stream_done       (stream_done),
         .bits_left         (bits_left),
         .drained           (drained),
+        .buffered          (buffered),
         .words_read        (words_read)
     );
 
@@ -873,6 +877,46 @@
     assign busy = state != IDLE;
 
     // ========================================================================
+    // Error position
+    // ========================================================================
+
+    // The word of the next segment bit, counted in the order taken from 1,
+    // is the word count plus one, less the buffered word and the words that
+    // the window's unread bits reach into. The count and that step (-2 to
+    // +1) are loaded in the first drain cycle from registered state alone,
+    // before the words taken while draining; the register bank adds them in
+    // its read path, which has a whole register clock period. A bad beat is
+    // always the last one taken, so a length fault takes the count alone.
+    reg         position_taken;
+    reg  [1:0]  window_step;
+
+    always @(*) begin
+        if (fill > 8'd64) begin
+            window_step = buffered ? 2'b10 : 2'b11;
+        end else if (fill != 8'd0) begin
+            window_step = buffered ? 2'b11 : 2'b00;
+        end else begin
+            window_step = buffered ? 2'b00 : 2'b01;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            position_taken <= 1'b0;
+            error_word     <= 32'd0;
+            error_step     <= 2'd0;
+        end else if (start) begin
+            position_taken <= 1'b0;
+            error_word     <= 32'd0;
+            error_step     <= 2'd0;
+        end else if (state == DRAIN && !position_taken) begin
+            position_taken <= 1'b1;
+            error_word     <= words_read;
+            error_step     <= error_cause == LENGTH ? 2'b00 : window_step;
+        end
+    end
+
+    // ========================================================================
     // Residual beats
     // ========================================================================
 
--- a/rtl/hsd_regbank.v
+++ b/rtl/hsd_regbank.v
@@ -37,6 +37,8 @@
     input  wire        core_error,
     input  wire [1:0]  core_error_cause,
     input  wire [31:0] core_words_read,
+    input  wire [31:0] core_error_word,
+    input  wire [1:0]  core_error_step,
 
     // Pass request and configuration to the core
     output reg         start_toggle,
@@ -74,6 +76,7 @@
     localparam [5:0] WORD_ENTROPY       = 6'h0A;
     localparam [5:0] WORD_SEGMENT_WORDS = 6'h0B;
     localparam [5:0] WORD_WORDS_READ    = 6'h0C;
+    localparam [5:0] WORD_ERROR_WORD    = 6'h0D;
 
     localparam [31:0] BLOCK_ID    = 32'h4853_4401;
     localparam [2:0]  LANES_FIELD = LANES;
@@ -328,6 +331,8 @@
     reg [1:0]  status_cause;
     reg [2:0]  irq_enable;
     reg [31:0] words_read;
+    reg [31:0] error_word;
+    reg [1:0]  error_step;
 
     // A flag raised and cleared in one cycle stays set
     wire done_next    = done_event | (status_done & ~(write_status & write_data[8]));
@@ -346,6 +351,8 @@
             status_cause <= 2'd0;
             irq_enable <= 3'd0;
             words_read <= 32'd0;
+            error_word <= 32'd0;
+            error_step <= 2'd0;
             irq <= 1'b0;
         end else begin
             if (start_accept) begin
@@ -371,6 +378,8 @@
 
             if (done_event && !status_pass) begin
                 words_read <= core_words_read;
+                error_word <= core_error_word;
+                error_step <= core_error_step;
             end
 
             irq_enable <= irq_enable_next;
@@ -385,6 +394,9 @@
     // ------------------------------------------------------------------------
 
     wire status_busy       = busy & core_reset_seen_n;
+
+    // The error position is summed here, from the word count and its step
+    wire [31:0] error_position = error_word + {{30{error_step[1]}}, error_step};
     wire status_core_reset = ~core_reset_seen_n;
 
     always @(*) begin
@@ -426,6 +438,9 @@
             WORD_WORDS_READ: begin
                 read_value = words_read;
             end
+            WORD_ERROR_WORD: begin
+                read_value = error_position;
+            end
             default: begin
                 read_value = 32'd0;
             end
--- a/rtl/hsd_top.v
+++ b/rtl/hsd_top.v
@@ -134,6 +134,8 @@
     wire        core_error;
     wire [1:0]  core_error_cause;
     wire [31:0] core_words_read;
+    wire [31:0] core_error_word;
+    wire [1:0]  core_error_step;
 
     hsd_regbank #(
         .LANES (LANES)
@@ -166,6 +168,8 @@
         .core_error         (core_error),
         .core_error_cause   (core_error_cause),
         .core_words_read    (core_words_read),
+        .core_error_word    (core_error_word),
+        .core_error_step    (core_error_step),
         .start_toggle       (start_toggle),
         .start_pass         (start_pass),
         .image_x            (image_x),
@@ -208,6 +212,8 @@
     wire        decode_error;
     wire [1:0]  decode_error_cause;
     wire [31:0] decode_words_read;
+    wire [31:0] decode_error_word;
+    wire [1:0]  decode_error_step;
     wire        reconstruct_done;
 
     hsd_control u_control (
@@ -237,6 +243,8 @@
         .error                  (core_error),
         .error_cause            (core_error_cause),
         .words_read             (core_words_read),
+        .error_word             (core_error_word),
+        .error_step             (core_error_step),
         .decode_start           (decode_start),
         .reconstruct_start      (reconstruct_start),
         .cfg_nx                 (cfg_nx),
@@ -257,6 +265,8 @@
         .decode_error           (decode_error),
         .decode_error_cause     (decode_error_cause),
         .decode_words_read      (decode_words_read),
+        .decode_error_word      (decode_error_word),
+        .decode_error_step      (decode_error_step),
         .reconstruct_done       (reconstruct_done)
     );
 
@@ -281,6 +291,8 @@
         .error             (decode_error),
         .error_cause       (decode_error_cause),
         .words_read        (decode_words_read),
+        .error_word        (decode_error_word),
+        .error_step        (decode_error_step),
         .s_code_tdata      (s_code_tdata),
         .s_code_tvalid     (s_code_tvalid),
         .s_code_tready     (s_code_tready),
