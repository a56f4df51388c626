diff -ruN a/rtl/dem_apb_slave.v b/rtl/dem_apb_slave.v
--- a/rtl/dem_apb_slave.v
+++ b/rtl/dem_apb_slave.v
@@ -39,7 +39,9 @@
     input  wire        event_valid,
     input  wire [4:0]  event_flags,
     input  wire [7:0]  event_done,
-    input  wire [7:0]  event_abandoned
+    input  wire [7:0]  event_abandoned,
+    input  wire [7:0]  chan_mute,
+    output wire        mute_write
 );
 
     // address decode
@@ -50,13 +52,14 @@
     wire       is_irq_enable = word == 10'h003;
     wire       is_load = word == 10'h004;
     wire       is_abandoned = word == 10'h005;
+    wire       is_mute = word == 10'h006;
 
     wire       coef_region = paddr[11:10] == 2'b00 && paddr[9] != paddr[8];
     wire [3:0] coef_word = paddr[5:2];
     wire       is_coef = coef_region && (coef_word < TAPS || coef_word == 4'd15);
 
     wire mapped = is_ctrl || is_status || is_irq_status || is_irq_enable || is_load || is_abandoned
-               || is_coef;
+               || is_mute || is_coef;
 
     assign store_channel = {paddr[9], paddr[7:6]};
     assign store_addr = coef_word;
@@ -98,6 +101,8 @@
             read_value[7:0] = load_pending;
         if (is_abandoned)
             read_value[7:0] = abandoned;
+        if (is_mute)
+            read_value[7:0] = chan_mute;
         if (is_coef)
             read_value[15:0] = store_read_data;
     end
@@ -139,6 +144,7 @@
 
     assign load_set = (write_done && is_load && lane0) ? pwdata[7:0] : 8'h00;
     assign store_write = write_done && is_coef;
+    assign mute_write = write_done && is_mute && lane0;
 
     always @(posedge clk) begin
         if (rst) begin
diff -ruN a/rtl/dem_mute.v b/rtl/dem_mute.v
--- a/rtl/dem_mute.v
+++ b/rtl/dem_mute.v
@@ -0,0 +1,84 @@
+// Channel mute: the CHAN_MUTE register on pclk and its copy on sclk, which forces the muted
+// channels' samples to zero. The sclk side fetches the register by itself with a four-phase
+// request and acknowledge, again and again, so a write never waits on sclk and the newest value
+// wins. All eight bits of one answer load at the same sclk edge. After its own reset the sclk
+// copy mutes every channel until the first answer has arrived.
+module dem_mute (
+    input  wire       pclk,
+    input  wire       pclk_rst,
+    input  wire       write,
+    input  wire [7:0] write_data,
+    output reg  [7:0] chan_mute,
+
+    input  wire       sclk,
+    input  wire       sclk_rst,
+    output reg  [7:0] mute
+);
+
+    // register
+    always @(posedge pclk) begin
+        if (pclk_rst)
+            chan_mute <= 8'h00;
+        else if (write)
+            chan_mute <= write_data;
+    end
+
+    // pclk answer
+    reg       request;
+    reg       answer;
+    reg [7:0] held;
+    wire      request_seen;
+
+    dem_sync u_request_sync (
+        .clk(pclk),
+        .rst(pclk_rst),
+        .d(request),
+        .q(request_seen)
+    );
+
+    always @(posedge pclk) begin
+        if (pclk_rst)
+            answer <= 1'b0;
+        else
+            answer <= request_seen;
+    end
+
+    // A pclk reset drops the answer at once, while sclk may still be taking the copy on the old
+    // answer, so the copy is cleared only at a reset edge where the answer is already low. That
+    // edge comes a pclk period after the answer fell, longer than sclk needs to see the fall.
+    always @(posedge pclk) begin
+        if (pclk_rst) begin
+            if (!answer)
+                held <= 8'h00;
+        end else if (request_seen && !answer) begin
+            held <= chan_mute;
+        end
+    end
+
+    // sclk request
+    wire answer_seen;
+
+    // Resets to answered, so that after srst_n the first request waits until an answer given
+    // before the reset has been withdrawn.
+    dem_sync #(
+        .RESET_VALUE(1'b1)
+    ) u_answer_sync (
+        .clk(sclk),
+        .rst(sclk_rst),
+        .d(answer),
+        .q(answer_seen)
+    );
+
+    always @(posedge sclk) begin
+        if (sclk_rst) begin
+            request <= 1'b0;
+            mute <= 8'hff;
+        end else if (request && answer_seen) begin
+            request <= 1'b0;
+            mute <= held;
+        end else if (!request && !answer_seen) begin
+            request <= 1'b1;
+        end
+    end
+
+endmodule
diff -ruN a/rtl/dem_top.v b/rtl/dem_top.v
--- a/rtl/dem_top.v
+++ b/rtl/dem_top.v
@@ -1,7 +1,7 @@
 // Always-on top of the DEM encoder: eight tiles with their port registers, clamps and clock
 // gates, the APB registers and coefficient store on pclk, and the power sequencer and loader on
 // sclk. In test_mode both domains run on tclk, pmic_dem_en is held high and the clamps follow
-// their scanned enables gated by the raw pmic_dem_good.
+// their scanned enables gated by the raw pmic_dem_good. A muted channel gets zero samples.
 module dem_top (
     input  wire        sclk,
     input  wire        srst_n,
@@ -112,6 +112,8 @@
     wire [4:0]            event_flags;
     wire [7:0]            event_done;
     wire [7:0]            event_abandoned;
+    wire [7:0]            chan_mute;
+    wire                  mute_write;
 
     dem_apb_slave #(
         .TAPS(TAPS)
@@ -145,7 +147,9 @@
         .event_valid(event_valid),
         .event_flags(event_flags),
         .event_done(event_done),
-        .event_abandoned(event_abandoned)
+        .event_abandoned(event_abandoned),
+        .chan_mute(chan_mute),
+        .mute_write(mute_write)
     );
 
     dem_coef_store #(
@@ -162,6 +166,20 @@
         .contents(store_contents)
     );
 
+    // channel mute
+    wire [7:0] mute;
+
+    dem_mute u_mute (
+        .pclk(pclk_root),
+        .pclk_rst(pclk_rst),
+        .write(mute_write),
+        .write_data(pwdata[7:0]),
+        .chan_mute(chan_mute),
+        .sclk(sclk_root),
+        .sclk_rst(sclk_rst),
+        .mute(mute)
+    );
+
     // crossings
     wire        loader_request;
     wire [2:0]  loader_channel;
@@ -310,7 +328,7 @@
     ) u_sample_reg_ch0 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch0),
+        .d(mute[0] ? 16'h0000 : sample_ch0),
         .q(sample_q_ch0)
     );
 
@@ -371,7 +389,7 @@
     ) u_sample_reg_ch1 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch1),
+        .d(mute[1] ? 16'h0000 : sample_ch1),
         .q(sample_q_ch1)
     );
 
@@ -432,7 +450,7 @@
     ) u_sample_reg_ch2 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch2),
+        .d(mute[2] ? 16'h0000 : sample_ch2),
         .q(sample_q_ch2)
     );
 
@@ -493,7 +511,7 @@
     ) u_sample_reg_ch3 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch3),
+        .d(mute[3] ? 16'h0000 : sample_ch3),
         .q(sample_q_ch3)
     );
 
@@ -554,7 +572,7 @@
     ) u_sample_reg_ch4 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch4),
+        .d(mute[4] ? 16'h0000 : sample_ch4),
         .q(sample_q_ch4)
     );
 
@@ -615,7 +633,7 @@
     ) u_sample_reg_ch5 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch5),
+        .d(mute[5] ? 16'h0000 : sample_ch5),
         .q(sample_q_ch5)
     );
 
@@ -676,7 +694,7 @@
     ) u_sample_reg_ch6 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch6),
+        .d(mute[6] ? 16'h0000 : sample_ch6),
         .q(sample_q_ch6)
     );
 
@@ -737,7 +755,7 @@
     ) u_sample_reg_ch7 (
         .clk(sclk_root),
         .rst(sclk_rst),
-        .d(sample_ch7),
+        .d(mute[7] ? 16'h0000 : sample_ch7),
         .q(sample_q_ch7)
     );
 
