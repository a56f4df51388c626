diff -ruN a/tb/dem_top_clamp_tb.sv b/tb/dem_top_clamp_tb.sv
--- a/tb/dem_top_clamp_tb.sv
+++ b/tb/dem_top_clamp_tb.sv
@@ -1,4 +1,6 @@
 // Clamp bench of dem_top: unpowered tiles stay hidden at the ports, and the clamps close in time.
+// Channel mute: the channels of +mute=HEX (a5 unless given) are muted in the functional runs, and the
+// closing run mutes that mix, its complement and then every channel, one for each fall of good.
 `timescale 1ns/1ps
 
 module dem_top_clamp_tb;
@@ -207,10 +209,12 @@
     localparam IRQ_ENABLE = 12'h00c;
     localparam LOAD = 12'h010;
     localparam ABANDONED = 12'h014;
+    localparam CHAN_MUTE = 12'h018;
     localparam PMIC_ON = 4'd2;
     localparam OFF_WAIT = 4'd0;
 
     logic [31:0] read;
+    logic [7:0]  muted = 8'ha5;
 
     task automatic drive_idle();
         tclk = 1'b0;
@@ -283,7 +287,7 @@
     // Tiles unpowered, functional mode: the sequencer asks the PMIC for power that never comes,
     // while software reads and writes every register.
     task automatic run_func();
-        logic [11:0] registers [6] = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, LOAD, ABANDONED};
+        logic [11:0] registers [7] = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, LOAD, ABANDONED, CHAN_MUTE};
 
         unpowered = 1;
         rail_off = 1;
@@ -291,6 +295,7 @@
         phase = "func, tiles unpowered";
         watching = 1;
 
+        apb(1'b1, CHAN_MUTE, muted, read);
         apb(1'b1, IRQ_ENABLE, 32'h1f, read);
         apb(1'b1, CTRL, 32'h1, read);
         wait_state(PMIC_ON, 6000);
@@ -309,6 +314,8 @@
         end
         apb(1'b0, STATUS, 0, read);
         expect_value("STATUS state and TILES_ON", read[4:0], {1'b0, PMIC_ON});
+        apb(1'b0, CHAN_MUTE, 0, read);
+        expect_value("CHAN_MUTE", read, {24'h0, muted});
 
         apb(1'b1, CTRL, 32'h0, read);
         wait_state(OFF_WAIT, 1000);
@@ -346,8 +353,11 @@
 
     task automatic run_close();
         real offsets [3] = '{0.1, 0.45, 0.85};
+        logic [7:0] mixes [3] = '{muted, ~muted, 8'hff};
         int edges;
+        int muted_edges;
         bit zero;
+        bit muted_zero;
 
         for (int c = 0; c < 8; c++)
             sample[c] = 16'h0555 + 16'h1000 * c;
@@ -357,30 +367,42 @@
 
         foreach (offsets[f]) begin
             rail_off = 0;
+            apb(1'b1, CHAN_MUTE, mixes[f], read);
             apb(1'b1, CTRL, 32'h1, read);
             wait_tiles_on();
             repeat (20) @(posedge sclk);
             @(negedge sclk);
+            // A muted channel encodes a zero sample: LSBs 0 and k = 8 elements
             for (int c = 0; c < 8; c++)
-                if (dac_lsb[c] !== 12'h555 || $countones(dac_en[c]) != ((sample[c] ^ 16'h8000) >> 12))
-                    fail($sformatf("channel %0d pins %h %b before the fall", c, dac_lsb[c], dac_en[c]));
+                if (mixes[f][c] ? dac_lsb[c] !== 12'h000 || $countones(dac_en[c]) != 8
+                                : dac_lsb[c] !== 12'h555 || $countones(dac_en[c]) != ((sample[c] ^ 16'h8000) >> 12))
+                    fail($sformatf("channel %0d%s pins %h %b before the fall", c, mixes[f][c] ? " (muted)" : "",
+                                   dac_lsb[c], dac_en[c]));
 
             @(posedge sclk);
             #(offsets[f] * sclk_period);
             rail_off = 1;
             pmic_dem_good = 1'b0;
             edges = 0;
+            muted_edges = 0;
             do begin
                 @(posedge sclk);
                 edges++;
                 @(negedge sclk);
                 zero = 1;
+                muted_zero = 1;
                 for (int c = 0; c < 8; c++)
-                    if ({dac_lsb[c], dac_en[c]} !== 27'h0)
+                    if ({dac_lsb[c], dac_en[c]} !== 27'h0) begin
                         zero = 0;
+                        if (mixes[f][c])
+                            muted_zero = 0;
+                    end
+                if (muted_zero && muted_edges == 0)
+                    muted_edges = edges;
             end while (!zero && edges < 20);
-            $display("good fell %0.2f of a cycle after an edge: DAC pins 0 after edge %0d, clamps closed at edge %0d",
-                     offsets[f], edges, edges - 1);
+            $display("good fell %0.2f of a cycle after an edge: DAC pins 0 after edge %0d, clamps closed at edge %0d%s",
+                     offsets[f], edges, edges - 1, mixes[f] == 0 ? "; no channel muted" :
+                     $sformatf("; channels muted 0x%02x, their pins 0 after edge %0d", mixes[f], muted_edges));
             if (!zero) begin
                 errors++;
                 $display("ERROR DAC pins still not 0 twenty edges after the fall");
@@ -420,6 +442,7 @@
     initial begin
         void'($value$plusargs("period_ns=%f", sclk_period));
         void'($value$plusargs("test=%s", test));
+        void'($value$plusargs("mute=%h", muted));
         drive_idle();
         for (int c = 0; c < 8; c++)
             sample[c] = 16'h8000 + 16'h1111 * c;
