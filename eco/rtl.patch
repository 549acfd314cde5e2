diff --git a/rtl/jd_ahb_slave.v b/rtl/jd_ahb_slave.v
index e463430..bc303fb 100644
--- a/rtl/jd_ahb_slave.v
+++ b/rtl/jd_ahb_slave.v
@@ -26,7 +26,7 @@ module jd_ahb_slave (
     input  wire        ack_error
 );
 
-    localparam [31:0] ID_VALUE = 32'h4A44_0100;
+    localparam [31:0] ID_VALUE = 32'h4A44_0103;
 
     localparam [2:0] IDLE  = 3'd0;
     localparam [2:0] LOCAL = 3'd1;
@@ -60,7 +60,7 @@ module jd_ahb_slave (
     wire       addr_phase = hsel && hready && htrans[1];
     wire       word_size  = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
     wire       is_local   = (word == 10'd0) || (word == 10'd7);
-    wire       is_control = (word >= 10'd1) && (word <= 10'd6);
+    wire       is_control = ((word >= 10'd1) && (word <= 10'd6)) || (word == 10'd8);
     wire       is_shadow  = (haddr[11:8] == 4'h1) && (haddr[7:6] != 2'b11) && (haddr[5:2] <= 4'd13);
     wire       mapped     = is_local || is_control || is_shadow;
 
diff --git a/rtl/jd_output_stage.v b/rtl/jd_output_stage.v
index bc98987..fed1fce 100644
--- a/rtl/jd_output_stage.v
+++ b/rtl/jd_output_stage.v
@@ -18,7 +18,9 @@ module jd_output_stage (
     output reg         m_axis_tvalid,
     input  wire        m_axis_tready,
     output reg         m_axis_tlast,
-    output reg  [2:0]  m_axis_tuser
+    output reg  [2:0]  m_axis_tuser,
+
+    output reg  [1:0]  clipped
 );
 
     reg  [7:0]  read_addr;
@@ -100,6 +102,21 @@ module jd_output_stage (
         end
     endfunction
 
+    // a value saturates when its rounded form lies outside -128 to 127 and quantise clips it
+    function automatic saturates;
+        input [15:0] value;
+        input [3:0]  amount;
+        reg   [15:0] shifted;
+        reg          round;
+        reg   [15:0] scaled;
+        begin
+            shifted   = $signed(value) >>> amount;
+            round     = (amount == 4'd0) ? 1'b0 : value[amount - 4'd1];
+            scaled    = shifted + {15'd0, round};
+            saturates = scaled[15] ? (scaled[14:7] != 8'hFF) : (scaled[14:7] != 8'd0);
+        end
+    endfunction
+
     wire [15:0] symbol = {quantise(vec_rdata[31:16], shift), quantise(vec_rdata[15:0], shift)};
     wire        push   = returning[1] && (return_word == 2'd3);
     wire [63:0] beat   = {symbol, assembly};
@@ -142,6 +159,19 @@ module jd_output_stage (
         end
     end
 
+    // Saturation flags of the word that returned in the cycle before, I in bit 1 and Q in bit 0.
+    // Each word returns from the bank once, so a held beat, formed again from the read register,
+    // is not counted again.
+    wire [1:0] saturated = {saturates(vec_rdata[31:16], shift), saturates(vec_rdata[15:0], shift)};
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clipped <= 2'd0;
+        end else begin
+            clipped <= saturated & {2{returning[1]}};
+        end
+    end
+
     always @(posedge clk) begin
         if ((!m_axis_tvalid || transfer) && (held_valid || push)) begin
             m_axis_tdata <= beat;
@@ -150,4 +180,7 @@ module jd_output_stage (
 
     assert property (@(posedge clk) disable iff (!rst_n) held_valid |-> !granted && returning == 2'd0);
 
+    // the flags of a sub-block's last word are counted before its send ends
+    assert property (@(posedge clk) disable iff (!rst_n) send_done |-> returning == 2'd0 && !$past(returning[1]));
+
 endmodule
diff --git a/rtl/jd_regs.v b/rtl/jd_regs.v
index 16fef0e..8e78024 100644
--- a/rtl/jd_regs.v
+++ b/rtl/jd_regs.v
@@ -19,6 +19,7 @@ module jd_regs #(
     input  wire         half_done,
     input  wire         field_error,
     input  wire         singular,
+    input  wire [1:0]   clipped,
     output reg          irq_level,
 
     output wire [127:0] cfg_midamble,
@@ -43,6 +44,7 @@ module jd_regs #(
 );
 
     // control words
+    localparam [2:0] W_SAT_COUNT  = 3'd0;
     localparam [2:0] W_LANES      = 3'd1;
     localparam [2:0] W_STATUS     = 3'd2;
     localparam [2:0] W_IRQ_STATUS = 3'd3;
@@ -233,6 +235,25 @@ module jd_regs #(
         end
     end
 
+    // Saturated soft-symbol values of the half being sent, counted one cycle after their word
+    // returns from the bank, and taken into SAT_COUNT at the edge that sets HALF_DONE. A half has
+    // 352 words of two values, so ten bits hold every count.
+    reg  [9:0] sat_total;
+    reg  [9:0] sat_count;
+    wire [9:0] sat_next = sat_total + {9'd0, clipped[1]} + {9'd0, clipped[0]};
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sat_total <= 10'd0;
+            sat_count <= 10'd0;
+        end else if (half_done) begin
+            sat_total <= 10'd0;
+            sat_count <= sat_next;
+        end else begin
+            sat_total <= sat_next;
+        end
+    end
+
     // register reads
     wire [127:0] read_midamble = shadow_midamble[128*addr_carrier +: 128];
     wire [143:0] read_code_map = shadow_code_map[144*addr_carrier +: 144];
@@ -259,7 +280,10 @@ module jd_regs #(
                 endcase
             end
         end else begin
+            // control word 0 reaches the core only as SAT_COUNT (0x020): the fabric side answers
+            // ID (0x000) itself
             case (control_word)
+                W_SAT_COUNT:  reg_rdata = {22'd0, sat_count};
                 W_LANES:      reg_rdata = LANES;
                 W_STATUS:     reg_rdata = {26'd0, carrier, pending, busy};
                 W_IRQ_STATUS: reg_rdata = {29'd0, irq_status};
diff --git a/rtl/polaris_jd.v b/rtl/polaris_jd.v
index f412ed5..e0b665b 100644
--- a/rtl/polaris_jd.v
+++ b/rtl/polaris_jd.v
@@ -144,6 +144,7 @@ module polaris_jd #(
     wire       half_done;
     wire       field_error;
     wire       singular;
+    wire [1:0] clipped;
 
     wire [3:0]   set_req;
     wire         set_write;
@@ -171,6 +172,7 @@ module polaris_jd #(
         .half_done       (half_done),
         .field_error     (field_error),
         .singular        (singular),
+        .clipped         (clipped),
         .irq_level       (irq_level),
         .cfg_midamble    (cfg_midamble),
         .cfg_windows     (cfg_windows),
@@ -458,7 +460,8 @@ module polaris_jd #(
         .m_axis_tvalid (m_axis_tvalid),
         .m_axis_tready (m_axis_tready),
         .m_axis_tlast  (m_axis_tlast),
-        .m_axis_tuser  (m_axis_tuser)
+        .m_axis_tuser  (m_axis_tuser),
+        .clipped       (clipped)
     );
 
     // bank arbitration
