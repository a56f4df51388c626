diff -ruN a/tb/dem_top_poweroff_tb.sv b/tb/dem_top_poweroff_tb.sv
--- a/tb/dem_top_poweroff_tb.sv
+++ b/tb/dem_top_poweroff_tb.sv
@@ -1,5 +1,8 @@
 // Power-off bench of the dem_top layout netlist: VDD_DEM goes off and comes back, in functional
 // and in test mode, and the DAC pins follow the tile models after each reload.
+// Channel mute: CHAN_MUTE reads 0 after each reset and is then set to +mute=HEX (a5 unless given),
+// its complement or every channel, once for each power-up; a muted channel's tile gets zero samples
+// and its DAC pins hold mid-scale.
 `timescale 1ns/1ps
 
 `ifndef DEM_TAPS
@@ -264,13 +267,46 @@
         if (watching && test_mode !== 1'b1)
             check_outputs();
 
+    // The channels muted from the last write of CHAN_MUTE on
+    logic [7:0] muted = 8'ha5;
+    logic [7:0] mix = 8'h00;
+    int muted_missed = 0;
+
+    // The first misses of the muted channels are shown whatever other errors came first
+    task automatic mute_fail(input string text);
+        errors++;
+        muted_missed++;
+        if (muted_missed <= 5)
+            $display("ERROR %0t ps, %s: %s", $realtime, phase, text);
+    endtask
+
+    function automatic logic [15:0] tile_sample(input int c);
+        case (c)
+            0: return dut.u_tile0.sample;
+            1: return dut.u_tile1.sample;
+            2: return dut.u_tile2.sample;
+            3: return dut.u_tile3.sample;
+            4: return dut.u_tile4.sample;
+            5: return dut.u_tile5.sample;
+            6: return dut.u_tile6.sample;
+            default: return dut.u_tile7.sample;
+        endcase
+    endfunction
+
+    // A muted channel's tile gets zero samples, so once its pipeline has filled its DAC pins hold
+    // mid-scale: LSBs 0 and 8 elements.
     always @(negedge sample_clk)
         if (comparing) begin
             compared++;
-            for (int c = 0; c < 8; c++)
+            for (int c = 0; c < 8; c++) begin
                 if ({dac_lsb[c], dac_en[c]} !== model_dac[c])
                     fail($sformatf("channel %0d DAC pins %h %b, model %h %b", c, dac_lsb[c], dac_en[c],
                                    model_dac[c][26:15], model_dac[c][14:0]));
+                if (mix[c] && tile_sample(c) !== 16'h0000)
+                    mute_fail($sformatf("muted channel %0d: its tile gets sample %h", c, tile_sample(c)));
+                if (mix[c] && compared > 8 && (dac_lsb[c] !== 12'h000 || $countones(dac_en[c]) != 8))
+                    mute_fail($sformatf("muted channel %0d: DAC pins %h %b, not mid-scale", c, dac_lsb[c], dac_en[c]));
+            end
         end
 
     // samples change at each falling edge
@@ -310,6 +346,7 @@
     localparam logic [11:0] STATUS = 12'h004;
     localparam logic [3:0] OFF_WAIT = 4'd0;
     localparam logic [3:0] PMIC_ON = 4'd2;
+    localparam logic [11:0] CHAN_MUTE = 12'h018;
 
     logic [31:0] read;
 
@@ -353,6 +390,20 @@
         disable poll;
     endtask
 
+    // CHAN_MUTE after a reset, then a new mix; bits 31:8 are written 1 and must read 0
+    task automatic mute_reset_value();
+        apb(1'b0, CHAN_MUTE, 0, read);
+        expect_value("CHAN_MUTE after reset", read, 0);
+    endtask
+
+    task automatic set_mute(input logic [7:0] value);
+        apb(1'b1, CHAN_MUTE, 32'hffffff00 | value, read);
+        apb(1'b0, CHAN_MUTE, 0, read);
+        expect_value("CHAN_MUTE", read, {24'h0, value});
+        mix = value;
+        $display("%s: CHAN_MUTE 0x%02x", phase, value);
+    endtask
+
     // Power-up and reload, then the DAC pins against the models
     task automatic power_up(input string name);
         phase = name;
@@ -370,6 +421,7 @@
         repeat (COMPARE_EDGES) @(posedge sample_clk);
         comparing = 0;
         $display("%s: DAC pins equal to the models at %0d edges", name, compared);
+        $display("%s: channels muted 0x%02x, %0d misses of the muted channels so far", name, mix, muted_missed);
     endtask
 
     // Power-down by POWER_REQ, then the rail stays off for a while
@@ -455,13 +507,17 @@
         phase = "func, store writes";
         watching = 1;
 
+        mute_reset_value();
+        set_mute(muted);
         write_banks();
         power_up("func, first power-up");
         power_down("func, power-down", 2500);
         phase = "func, store writes while off";
+        set_mute(~muted);
         write_banks();
         power_up("func, power-up and reload");
         pmic_failure("func, PMIC failure");
+        set_mute(8'hff);
         write_banks();
         power_up("func, power-up after the failure");
     endtask
@@ -483,6 +539,8 @@
         phase = "test_mode, store writes";
         watching = 1;
 
+        mute_reset_value();
+        set_mute(muted);
         write_banks();
         power_up("test_mode, first power-up");
         power_down("test_mode, power-down", 200);
@@ -503,6 +561,8 @@
         shifting = 0;
 
         phase = "test_mode, store writes while off";
+        mute_reset_value();
+        set_mute(~muted);
         write_banks();
         power_up("test_mode, power-up and reload");
     endtask
@@ -520,6 +580,7 @@
     initial begin
         void'($value$plusargs("period_ns=%f", sclk_period));
         void'($value$plusargs("test=%s", test));
+        void'($value$plusargs("mute=%h", muted));
         drive_idle();
         #2;
         $display("netlist with %0d taps, %0d flops in the top", TAPS, u_flops.COUNT);
