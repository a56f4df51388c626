diff -ruN a/tb/dem_top_xprop_tb.sv b/tb/dem_top_xprop_tb.sv
--- a/tb/dem_top_xprop_tb.sv
+++ b/tb/dem_top_xprop_tb.sv
@@ -1,4 +1,6 @@
 // Four-state reset bench of dem_top: no control output unknown after reset.
+// Channel mute: CHAN_MUTE reads 0 after reset, then the channels of +mute=HEX (a5 unless given)
+// are muted and their sample pins driven unknown, which the top must force to zero.
 `timescale 1ns/1ps
 
 module dem_top_xprop_tb;
@@ -212,6 +214,18 @@
     localparam CTRL = 12'h000;
     localparam STATUS = 12'h004;
     localparam IRQ_ENABLE = 12'h00c;
+    localparam CHAN_MUTE = 12'h018;
+
+    logic [7:0]  muted = 8'ha5;
+    logic [15:0] encoded;
+    int          muted_missed = 0;
+
+    // A muted channel's miss is shown whatever other errors came first
+    task automatic mute_fail(input string text);
+        errors++;
+        muted_missed++;
+        $display("ERROR %0t ps, %s: %s", $realtime, phase, text);
+    endtask
 
     // watchdog
     initial begin
@@ -226,6 +240,7 @@
 
     initial begin
         void'($value$plusargs("period_ns=%f", sclk_period));
+        void'($value$plusargs("mute=%h", muted));
 
         // supply up, resets low, clocks stopped
         #2;
@@ -307,6 +322,20 @@
         apb(1'b0, IRQ_ENABLE, 0, read);
         expect_value("IRQ_ENABLE", read, 32'h1f);
 
+        // CHAN_MUTE is 0 after presetn and keeps bits 7:0 of a write. Once the sclk copy has
+        // fetched it, well within 20 pclk cycles, the muted channels' sample pins go unknown.
+        phase = "mute";
+        apb(1'b0, CHAN_MUTE, 0, read);
+        expect_value("CHAN_MUTE after reset", read, 0);
+        apb(1'b1, CHAN_MUTE, 32'hffffff00 | muted, read);
+        apb(1'b0, CHAN_MUTE, 0, read);
+        expect_value("CHAN_MUTE", read, {24'h0, muted});
+        repeat (20) @(posedge pclk);
+        for (int c = 0; c < 8; c++)
+            if (muted[c])
+                sample[c] = 16'hxxxx;
+        $display("%0t ps: CHAN_MUTE 0x%02x, the muted channels' sample pins unknown from here on", $realtime, muted);
+
         // power-up, so that the tiles leave their unknown state through their own reset
         phase = "power-up";
         apb(1'b1, CTRL, 32'h1, read);
@@ -325,10 +354,17 @@
         disable wait_on;
         repeat (40) @(posedge sclk);
         @(negedge sclk);
-        for (int c = 0; c < 8; c++)
-            if ($countones(dac_en[c]) != ((sample[c] ^ 16'h8000) >> 12))
+        // A muted channel encodes a zero sample: mid-scale, k = 8 and LSBs 0
+        for (int c = 0; c < 8; c++) begin
+            encoded = muted[c] ? 16'h0000 : sample[c];
+            if (muted[c] && ($countones(dac_en[c]) != 8 || dac_lsb[c] !== 12'h000))
+                mute_fail($sformatf("muted channel %0d: dac_en_ch%0d %b, dac_lsb_ch%0d %b, not mid-scale", c, c,
+                                    dac_en[c], c, dac_lsb[c]));
+            else if ($countones(dac_en[c]) != ((encoded ^ 16'h8000) >> 12))
                 fail($sformatf("dac_en_ch%0d %b does not hold k = %0d elements", c, dac_en[c],
-                               (sample[c] ^ 16'h8000) >> 12));
+                               (encoded ^ 16'h8000) >> 12));
+        end
+        $display("CHAN_MUTE 0x%02x: %0d muted channels not at mid-scale", muted, muted_missed);
         $display("%0t ps: tiles on, STATUS 0x%08x, pmic_dem_en %b, irq %b", $realtime, read, pmic_dem_en, irq);
 
         watching = 0;
