--- a/tb/dem_top_tb.sv
+++ b/tb/dem_top_tb.sv
@@ -54,6 +54,7 @@
     localparam logic [11:0] IRQ_ENABLE = 12'h00C;
     localparam logic [11:0] LOAD = 12'h010;
     localparam logic [11:0] ABANDONED = 12'h014;
+    localparam logic [11:0] CHAN_MUTE = 12'h018;
 
     localparam logic [4:0] IRQ_PMIC_FAIL = 5'h01;
     localparam logic [4:0] IRQ_LOAD_ABANDONED = 5'h02;
@@ -344,6 +345,11 @@
     int          random_style [CHANNELS];
     bit          plain_random [CHANNELS];
 
+    // Mute transition windows: samples with k = 8 and nonzero LSBs, so that the LSBs show which
+    // edge took the zero while every element decision stays that of a zero sample.
+    longint      hush_from [CHANNELS] = '{default: NEVER};
+    longint      hush_to [CHANNELS] = '{default: NEVER};
+
     function automatic logic [11:0] marker_value(input int channel);
         return 12'hA5A ^ 12'(channel * 'h111);
     endfunction
@@ -382,6 +388,9 @@
     endfunction
 
     function automatic logic [15:0] next_sample(input int channel, input longint index);
+        if (index >= hush_from[channel] && index < hush_to[channel]) begin
+            return {4'h0, 12'($urandom_range(1, 4095))};
+        end
         if (index < traffic_from[channel]) begin
             return quiet_sample(channel, index);
         end
@@ -524,6 +533,11 @@
     logic [15:0] sample_log [CHANNELS][LOG];
     longint      marker_seen [CHANNELS];
 
+    // Muted channels' models are fed zeros. The time of each edge gives the mute latency.
+    bit          model_mute [CHANNELS] = '{default: 1'b0};
+    bit          mute_log [CHANNELS][LOG] = '{default: '{default: 1'b0}};
+    real         edge_time [LOG] = '{default: 0.0};
+
     function automatic int slot(input longint index);
         return int'(index % LOG);
     endfunction
@@ -534,7 +548,9 @@
 
         for (int c = 0; c < channels; c++) begin
             sample_log[c][slot(edge_index)] = sample[c];
+            mute_log[c][slot(edge_index)] = model_mute[c];
         end
+        edge_time[slot(edge_index)] = $realtime;
 
         for (int s = 0; s < clone_sets; s++) begin
             if (clone_run[s]) begin
@@ -559,7 +575,7 @@
         model_command_t kept [$];
         bit             waiting [CHANNELS];
         for (int c = 0; c < channels; c++) begin
-            model_sample[c] = sample_log[c][slot(edge_index)];
+            model_sample[c] = mute_log[c][slot(edge_index)] ? 16'h0 : sample_log[c][slot(edge_index)];
             model_rst_n[c] = 1'b1;
             model_we[c] = 1'b0;
             model_swap[c] = 1'b0;
@@ -800,9 +816,129 @@
         end
     endtask
 
+    // Channel mute
+    // A channel whose pins are judged here has check mode CHECK_NONE. MUTE_TAKE hands a muted
+    // channel over from power_up as soon as its clamps are set to open.
+    typedef enum logic [2:0] {
+        MUTE_OFF,
+        MUTE_TAKE,
+        MUTE_OPENING,
+        MUTE_LIVE,
+        MUTE_CLOSING
+    } mute_check_e;
+
+    mute_check_e mute_check [CHANNELS] = '{default: MUTE_OFF};
+    logic [7:0]  mute_value = 8'h00;
+    bit          hush_state [CHANNELS] = '{default: 1'b0};
+    int          hush_changes [CHANNELS] = '{default: 0};
+    longint      hush_at [CHANNELS][2] = '{default: '{default: 0}};
+    real         hush_time [CHANNELS][2] = '{default: '{default: 0.0}};
+
+    // Before its model starts, a muted channel with a bank of zero taps shows a rotated run of
+    // eight at every sample, and so gives align_once its probe rotations.
+    task automatic check_muted_quiet(input int c, input longint index, input logic [26:0] pins);
+        longint offset = index - probe_base[c];
+        if (pins[11:0] !== 12'h0) begin
+            fail($sformatf("ch%0d muted sample %0d: lsb %h, expected 000", c, index, pins[11:0]));
+            return;
+        end
+        for (int r = 0; r < 15 + zero; r++) begin
+            if (pins[26:12] === rotated_run(8, r)) begin
+                if (offset >= 0 && offset % PROBE_SPACING == 0 && offset / PROBE_SPACING < PROBES) begin
+                    probe_rotation[c][offset / PROBE_SPACING] = r;
+                    probe_seen[c][offset / PROBE_SPACING] = 1'b1;
+                end
+                return;
+            end
+        end
+        fail($sformatf("ch%0d muted sample %0d: enables %h are no rotated run of eight", c, index, pins[26:12]));
+    endtask
+
+    // In a transition window the LSBs show whether the sample register took the port or zero
+    task automatic check_hush(input int c, input longint index, input logic [11:0] lsb);
+        logic [11:0] port = sample_log[c][slot(index)][11:0];
+        bit          zeroed;
+        if (lsb === port) begin
+            zeroed = 1'b0;
+        end else if (lsb === 12'h0) begin
+            zeroed = 1'b1;
+        end else begin
+            fail($sformatf("ch%0d sample %0d: lsb %h is neither the port's %h nor zero", c, index, lsb, port));
+            return;
+        end
+        if (zeroed != hush_state[c]) begin
+            if (hush_changes[c] < 2) begin
+                hush_at[c][hush_changes[c]] = index;
+                hush_time[c][hush_changes[c]] = edge_time[slot(index)];
+            end
+            hush_changes[c]++;
+            hush_state[c] = zeroed;
+        end
+    endtask
+
+    task automatic check_muted_model(input int c, input longint index, input logic [26:0] pins);
+        logic [26:0] expected = model_prev[c];
+        if (index >= hush_from[c] && index < hush_to[c]) begin
+            if (pins[26:12] !== expected[26:12]) begin
+                fail($sformatf("ch%0d sample %0d in a mute change: enables %h, model %h", c, index, pins[26:12],
+                               expected[26:12]));
+            end
+            check_hush(c, index, pins[11:0]);
+        end else if (pins !== expected) begin
+            string tag = "";
+            if (mute_log[c][slot(index)]) begin
+                tag = ", muted, model fed zero";
+            end
+            fail($sformatf("ch%0d sample %0d%s: pins %h, model %h", c, index, tag, pins, expected));
+        end else begin
+            count_checked(edge_index);
+        end
+    endtask
+
+    task automatic check_muted(input int c);
+        longint      index = edge_index - (TOP_LATENCY - 1);
+        logic [26:0] pins = {dac_en[c], dac_lsb[c]};
+
+        if (mute_check[c] == MUTE_TAKE && check_mode[c] == CHECK_OPENING) begin
+            check_mode[c] = CHECK_NONE;
+            open_edge[c] = NEVER;
+            mute_check[c] = MUTE_OPENING;
+        end
+        case (mute_check[c])
+            MUTE_OPENING: begin
+                if (pins !== 27'h0) begin
+                    open_edge[c] = edge_index;
+                    mute_check[c] = MUTE_LIVE;
+                    check_muted_quiet(c, index, pins);
+                end
+            end
+            MUTE_LIVE: begin
+                if (index < model_from[c]) begin
+                    check_muted_quiet(c, index, pins);
+                end else begin
+                    check_muted_model(c, index, pins);
+                end
+            end
+            MUTE_CLOSING: begin
+                if (pins === 27'h0) begin
+                    close_edge[c] = edge_index;
+                    check_mode[c] = CHECK_ZERO;
+                    mute_check[c] = MUTE_OFF;
+                end else if (index < model_from[c]) begin
+                    check_muted_quiet(c, index, pins);
+                end else begin
+                    check_muted_model(c, index, pins);
+                end
+            end
+            default: begin
+            end
+        endcase
+    endtask
+
     // Check side, falling edges
     always @(negedge sclk) begin
         for (int c = 0; c < channels; c++) begin
+            check_muted(c);
             check_channel(c);
         end
         for (int s = 0; s < clone_sets; s++) begin
@@ -2306,6 +2442,7 @@
         apb_expect(IRQ_ENABLE, 32'hffffffff, 32'h0);
         apb_expect(LOAD, 32'hffffffff, 32'h0);
         apb_expect(ABANDONED, 32'hffffffff, 32'h0);
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h0);
         for (int c = 0; c < channels; c++) begin
             for (int a = 0; a < taps; a++) begin
                 apb_expect(coef_offset(c, a), 32'hffffffff, 32'h0);
@@ -2315,7 +2452,7 @@
 
         // Unmapped offsets
         for (int a = 12'h018; a < 12'h100; a += 12'h04) begin
-            if (a % 16'h20 == 8 || a == 12'h018 || a == 12'h0fc) begin
+            if (a % 16'h20 == 8 || a == 12'h0fc) begin
                 unmapped.push_back(12'(a));
             end
         end
@@ -2406,6 +2543,21 @@
             fail("PSLVERR on a write to STATUS");
         end
 
+        // CHAN_MUTE: lane 0 only, bits 31:8 read 0
+        apb_transfer(1'b1, CHAN_MUTE, 32'hffff_ff00, 4'hf, rdata, error, waits);
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h0);
+        apb_transfer(1'b1, CHAN_MUTE, 32'h0000_00ff, 4'he, rdata, error, waits);
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h0);
+        apb_transfer(1'b1, CHAN_MUTE, 32'h5a5a_5aa5, 4'h1, rdata, error, waits);
+        if (error !== 1'b0 || waits != 0) begin
+            fail($sformatf("CHAN_MUTE write: PSLVERR %b, %0d waits", error, waits));
+        end
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'ha5);
+        apb_write(CHAN_MUTE, 32'h5a);
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h5a);
+        apb_write(CHAN_MUTE, 32'h0);
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h0);
+
         // LOAD has no effect while the tiles are off
         apb_write(LOAD, 32'hff);
         apb_expect(LOAD, 32'hffffffff, 32'h0);
@@ -2572,6 +2724,524 @@
         wait_edges(200);
     endtask
 
+    // Channel mute run
+    // The pclk period, and the edge that completes each CHAN_MUTE write, read in mid-cycle as the
+    // master reads PREADY
+    real pclk_rise = 0.0;
+    real pclk_period = 0.0;
+    int  mute_write_count = 0;
+    real mute_write_time = 0.0;
+
+    always @(posedge pclk) begin
+        if (pclk_rise > 0.0) begin
+            pclk_period = $realtime - pclk_rise;
+        end
+        pclk_rise = $realtime;
+    end
+
+    always @(negedge pclk) begin
+        #1;
+        if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b1 && pready === 1'b1
+                && paddr[11:2] === CHAN_MUTE[11:2]) begin
+            @(posedge pclk);
+            mute_write_time = $realtime;
+            mute_write_count++;
+        end
+    end
+
+    real mute_delay_min = 1.0e9;
+    real mute_delay_max = 0.0;
+    int  mute_delays = 0;
+
+    function automatic real mute_floor();
+        return pclk_period + 3.0 * sclk_period;
+    endfunction
+
+    function automatic real mute_ceiling();
+        return 8.0 * pclk_period + 13.0 * sclk_period;
+    endfunction
+
+    // Twice the presetn bound past the write, so that a late change is still measured
+    function automatic longint mute_window();
+        return longint'($ceil((3.0 * pclk_period + 2.0 * (10.0 * pclk_period + 13.0 * sclk_period)) / sclk_period));
+    endfunction
+
+    function automatic real pclk_phase(input real at);
+        real since = at - pclk_rise;
+        return since - pclk_period * $floor(since / pclk_period);
+    endfunction
+
+    task automatic program_zero_bank(input int channel);
+        for (int a = 0; a < taps; a++) begin
+            store_write(channel, a, 16'h0);
+        end
+        store_write(channel, 15, 16'($urandom_range(1, 65535)));
+    endtask
+
+    task automatic mute_write(input logic [31:0] data, input logic [3:0] strobe, input string what);
+        logic [31:0] rdata;
+        logic        error;
+        int          waits;
+        int          count = mute_write_count;
+        apb_transfer(1'b1, CHAN_MUTE, data, strobe, rdata, error, waits);
+        if (error !== 1'b0 || waits != 0) begin
+            fail($sformatf("CHAN_MUTE write %h, strobe %h, %s: PSLVERR %b, %0d wait states", data, strobe, what,
+                           error, waits));
+        end
+        if (mute_write_count != count + 1) begin
+            fail("bench: CHAN_MUTE write not seen completing");
+        end
+    endtask
+
+    // A value that no pin can show yet, with the clamps closed
+    task automatic mute_set(input logic [7:0] value, input string what);
+        mute_write({24'h0, value}, 4'hf, what);
+        mute_value = value;
+        for (int c = 0; c < channels; c++) begin
+            model_mute[c] = value[c];
+        end
+    endtask
+
+    task automatic mute_take_checks();
+        for (int c = 0; c < channels; c++) begin
+            if (check_mode[c] == CHECK_MODEL) begin
+                check_mode[c] = CHECK_NONE;
+                mute_check[c] = MUTE_LIVE;
+            end
+        end
+    endtask
+
+    // Unmuted channels go back to check_channel to close, muted ones close here
+    task automatic mute_hand_back();
+        for (int c = 0; c < channels; c++) begin
+            if (mute_check[c] == MUTE_LIVE) begin
+                if (model_mute[c]) begin
+                    mute_check[c] = MUTE_CLOSING;
+                end else begin
+                    mute_check[c] = MUTE_OFF;
+                    check_mode[c] = CHECK_MODEL;
+                end
+            end
+        end
+    endtask
+
+    task automatic mute_checks_off();
+        for (int c = 0; c < channels; c++) begin
+            mute_check[c] = MUTE_OFF;
+        end
+    endtask
+
+    // Power-ups and mute changes each run in one process of their own, like the APB master, so
+    // that their bodies are built once and not at every call.
+    bit          muted_power_up = 1'b0;
+    bit          muted_power_request = 1'b0;
+    bit          mute_request = 1'b0;
+    logic [31:0] mute_data [2] = '{default: 32'h0};
+    logic [3:0]  mute_strobe [2] = '{default: 4'h0};
+    int          mute_writes = 0;
+    string       mute_what;
+
+    initial begin
+        forever begin
+            wait (muted_power_up === 1'b1);
+            power_up_muted_once(muted_power_request);
+            muted_power_up = 1'b0;
+        end
+    end
+
+    initial begin
+        forever begin
+            wait (mute_request === 1'b1);
+            mute_change_once(mute_data[0], mute_strobe[0], mute_data[1], mute_strobe[1], mute_writes, mute_what);
+            mute_request = 1'b0;
+        end
+    end
+
+    task automatic power_up_muted(input bit request);
+        wait (muted_power_up === 1'b0);
+        muted_power_request = request;
+        muted_power_up = 1'b1;
+        wait (muted_power_up === 1'b0);
+    endtask
+
+    task automatic mute_change(input logic [31:0] data1, input logic [3:0] strobe1, input logic [31:0] data2,
+                               input logic [3:0] strobe2, input int writes, input string what);
+        wait (mute_request === 1'b0);
+        mute_data[0] = data1;
+        mute_strobe[0] = strobe1;
+        mute_data[1] = data2;
+        mute_strobe[1] = strobe2;
+        mute_writes = writes;
+        mute_what = what;
+        mute_request = 1'b1;
+        wait (mute_request === 1'b0);
+    endtask
+
+    task automatic power_up_muted_once(input bit request);
+        for (int c = 0; c < channels; c++) begin
+            if (model_mute[c]) begin
+                mute_check[c] = MUTE_TAKE;
+            end
+        end
+        power_up(request);
+        for (int c = 0; c < channels; c++) begin
+            if (mute_check[c] == MUTE_TAKE) begin
+                fail($sformatf("ch%0d muted, never seen opening", c));
+                mute_check[c] = MUTE_OFF;
+            end
+        end
+        mute_take_checks();
+    endtask
+
+    function automatic string mute_word(input bit muted);
+        return muted ? "muted" : "open";
+    endfunction
+
+    // One or two CHAN_MUTE writes under traffic, with every channel in a transition window. The
+    // edges where channels change must each take one written value whole, in order, ending with
+    // the last, and each lies in the latency window of its write. The window runs on a few edges
+    // past the model's switch, so that its verdict comes before any model mismatch after it.
+    task automatic mute_change_once(input logic [31:0] data1, input logic [3:0] strobe1, input logic [31:0] data2,
+                                    input logic [3:0] strobe2, input int writes, input string what);
+        logic [7:0] value [3];
+        real        written [2];
+        logic [7:0] changed;
+        longint     start;
+        longint     stop;
+        longint     edges [$];
+        real        times [$];
+        int         taken [$];
+        bit         whole = 1'b1;
+
+        mute_take_checks();
+        value[0] = mute_value;
+        value[1] = strobe1[0] ? data1[7:0] : value[0];
+        value[2] = (writes > 1 && strobe2[0]) ? data2[7:0] : value[1];
+        changed = (value[0] ^ value[1]) | (value[1] ^ value[2]);
+        start = edge_index + 2;
+        stop = start + mute_window();
+        for (int c = 0; c < channels; c++) begin
+            hush_from[c] = start;
+            hush_to[c] = stop + 2 * TOP_LATENCY;
+            hush_state[c] = value[0][c];
+            hush_changes[c] = 0;
+        end
+        wait_edge(start);
+        mute_write(data1, strobe1, what);
+        written[0] = mute_write_time;
+        if (writes > 1) begin
+            mute_write(data2, strobe2, what);
+            written[1] = mute_write_time;
+        end
+        wait_edge(stop - 1);
+        for (int c = 0; c < channels; c++) begin
+            model_mute[c] = value[writes][c];
+        end
+        wait_edge(stop + TOP_LATENCY);
+
+        // edges of change, in order
+        for (int c = 0; c < channels; c++) begin
+            for (int i = 0; i < hush_changes[c] && i < 2; i++) begin
+                bit known;
+                known = 1'b0;
+                foreach (edges[j]) begin
+                    known |= edges[j] == hush_at[c][i];
+                end
+                if (!known) begin
+                    edges.push_back(hush_at[c][i]);
+                    times.push_back(hush_time[c][i]);
+                end
+            end
+        end
+        for (int i = 1; i < edges.size(); i++) begin
+            for (int j = i; j > 0 && edges[j - 1] > edges[j]; j--) begin
+                longint e = edges[j];
+                real    t = times[j];
+                edges[j] = edges[j - 1];
+                times[j] = times[j - 1];
+                edges[j - 1] = e;
+                times[j - 1] = t;
+            end
+        end
+        if (edges.size() > writes) begin
+            fail($sformatf("mute, %s: channels changed at %0d different edges for %0d written values", what,
+                           edges.size(), writes));
+            whole = 1'b0;
+        end
+        foreach (edges[j]) begin
+            taken.push_back(writes - edges.size() + j + 1);
+        end
+        if (changed == 8'h00) begin
+            note($sformatf("mute, %s: value stays %02h", what, value[0]));
+        end
+
+        // each channel against the values taken at those edges
+        for (int c = 0; c < channels; c++) begin
+            bit     state;
+            longint want [$];
+            string  seen;
+            string  expected;
+            state = value[0][c];
+            want.delete();
+            seen = "";
+            expected = "";
+            if (whole) begin
+                foreach (edges[j]) begin
+                    if (value[taken[j]][c] != state) begin
+                        want.push_back(edges[j]);
+                        state = value[taken[j]][c];
+                    end
+                end
+            end
+            for (int i = 0; i < hush_changes[c] && i < 2; i++) begin
+                seen = {seen, $sformatf(" %0d", hush_at[c][i])};
+            end
+            if (hush_changes[c] > 2) begin
+                seen = {seen, " and later"};
+            end
+            foreach (want[i]) begin
+                expected = {expected, $sformatf(" %0d", want[i])};
+            end
+            if (state != value[writes][c]) begin
+                expected = {expected, " a change"};
+            end
+            if (state != value[writes][c] || hush_changes[c] != want.size()
+                    || (want.size() > 0 && hush_at[c][0] != want[0])
+                    || (want.size() > 1 && hush_at[c][1] != want[1])) begin
+                if (seen == "") begin
+                    seen = " none";
+                end
+                if (expected == "") begin
+                    expected = " none";
+                end
+                fail($sformatf("mute, %s: ch%0d %s to %s changed at sample%s, expected%s (samples %0d to %0d)", what,
+                               c, mute_word(value[0][c]), mute_word(value[writes][c]), seen, expected, start, stop - 1));
+            end
+        end
+
+        // latency of each value taken, and of each write whose change lasts
+        foreach (edges[j]) begin
+            real delay = times[j] - written[taken[j] - 1];
+            note($sformatf("mute, %s: %02h taken at sample %0d, %0.3f ns after its write", what, value[taken[j]],
+                           edges[j], delay));
+            mute_delays++;
+            if (delay < mute_delay_min) begin
+                mute_delay_min = delay;
+            end
+            if (delay > mute_delay_max) begin
+                mute_delay_max = delay;
+            end
+            if (delay <= mute_floor()) begin
+                fail($sformatf("mute, %s: sample %0d took %02h %0.3f ns after its write, not more than %0.3f", what,
+                               edges[j], value[taken[j]], delay, mute_floor()));
+            end
+        end
+        for (int k = 1; k <= writes; k++) begin
+            bit lasting;
+            bit found;
+            lasting = 1'b0;
+            found = 1'b0;
+            for (int c = 0; c < channels; c++) begin
+                if (value[k][c] != value[k - 1][c] && value[writes][c] == value[k][c]
+                        && (k == writes || value[k + 1][c] == value[k][c])) begin
+                    lasting = 1'b1;
+                end
+            end
+            foreach (edges[j]) begin
+                if (!found && taken[j] >= k) begin
+                    found = 1'b1;
+                    if (lasting && times[j] - written[k - 1] > mute_ceiling()) begin
+                        fail($sformatf("mute, %s: write %0d of %02h taken %0.3f ns after it, more than %0.3f", what, k,
+                                       value[k], times[j] - written[k - 1], mute_ceiling()));
+                    end
+                end
+            end
+            if (lasting && !found) begin
+                fail($sformatf("mute, %s: write %0d of %02h never taken", what, k, value[k]));
+            end
+        end
+
+        for (int c = 0; c < channels; c++) begin
+            hush_from[c] = NEVER;
+            hush_to[c] = NEVER;
+        end
+        mute_value = value[writes];
+        apb_expect(CHAN_MUTE, 32'hffffffff, {24'h0, mute_value});
+    endtask
+
+    // Tiles off: every DAC pin low and no output unknown
+    task automatic check_tiles_off(input int count, input string what);
+        repeat (count) begin
+            @(negedge sclk);
+            for (int c = 0; c < channels; c++) begin
+                if ({dac_en[c], dac_lsb[c]} !== 27'h0) begin
+                    fail($sformatf("ch%0d pins %h with the tiles off, %s", c, {dac_en[c], dac_lsb[c]}, what));
+                end
+            end
+            if ($isunknown({prdata, pready, pslverr, irq, pmic_dem_en, scan_out})) begin
+                fail($sformatf("output unknown with the tiles off, %s", what));
+            end
+        end
+    endtask
+
+    // srst_n over four sclk rising edges, released in the middle of a chosen sixteenth of the pclk
+    // period. The release is placed in time and not on an sclk edge, because at 1 GHz the sclk
+    // edges meet only ten phases of pclk.
+    task automatic srst_at_phase(input int part, output real phase);
+        real last;
+        real release_at;
+        real fall_at;
+        longint edges;
+
+        @(negedge sclk);
+        last = edge_time[slot(edge_index)];
+        release_at = pclk_rise + (real'(part) + 0.5) * pclk_period / 16.0;
+        while (release_at < $realtime + 6.0 * sclk_period) begin
+            release_at += pclk_period;
+        end
+
+        // 0.2 sclk periods before the fourth rising edge ahead of the release
+        fall_at = last + sclk_period * $floor((release_at - last - 0.001) / sclk_period) - 3.2 * sclk_period;
+        all_modes(CHECK_NONE);
+        mute_checks_off();
+        #(fall_at - $realtime);
+        srst_n = 1'b0;
+        edges = edge_index;
+        #(release_at - $realtime);
+        srst_n = 1'b1;
+        phase = pclk_phase($realtime);
+        if (edge_index - edges != SRST_MINIMUM) begin
+            fail($sformatf("bench: srst_n low over %0d sclk edges", edge_index - edges));
+        end
+        wait_edges(2);
+        all_modes(CHECK_ZERO);
+    endtask
+
+    task automatic run_mute();
+        real        phase;
+        longint     after_release;
+        logic [7:0] held = 8'h21;
+
+        // Reset value
+        release_resets(20, 8);
+        all_modes(CHECK_ZERO);
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h0);
+        for (int c = 0; c < channels; c++) begin
+            program_random_bank(c);
+        end
+        start_traffic(SOURCE_RANDOM);
+        power_up_muted(1'b1);
+        wait_edges(100);
+
+        // One channel, several together, both ways at one edge
+        mute_change(32'h08, 4'hf, 32'h0, 4'h0, 1, "ch3 muted");
+        wait_edges(150);
+        mute_change(32'h00, 4'hf, 32'h0, 4'h0, 1, "ch3 unmuted");
+        mute_change(32'ha5, 4'hf, 32'h0, 4'h0, 1, "ch0, ch2, ch5 and ch7 muted");
+        wait_edges(150);
+        mute_change(32'hdead_be5a, 4'h1, 32'h0, 4'h0, 1, "lane 0 alone with bits 31:8 set, a5 to 5a");
+
+        // Other lanes, then back-to-back writes
+        mute_change(32'hffff_ffff, 4'he, 32'h0, 4'h0, 1, "lanes 1 to 3 alone");
+        mute_change(32'hff, 4'hf, 32'h0f, 4'hf, 2, "back-to-back ff and 0f");
+        wait_edges(100);
+        mute_change(32'hf0, 4'hf, 32'h3c, 4'hf, 2, "back-to-back f0 and 3c");
+        mute_change(32'hff, 4'hf, 32'h0, 4'h0, 1, "all muted");
+        wait_edges(150);
+        mute_change(32'h00, 4'hf, 32'h0, 4'h0, 1, "all unmuted");
+
+        // Power-down and power-up with ch1 and ch4 muted, and ch7 muted while the tiles are off
+        program_zero_bank(1);
+        program_zero_bank(4);
+        program_zero_bank(7);
+        mute_change(32'h12, 4'hf, 32'h0, 4'h0, 1, "ch1 and ch4 muted");
+        wait_edges(100);
+        mute_hand_back();
+        power_down();
+        check_tiles_off(300, "CHAN_MUTE 12");
+        mute_set(8'h92, "with the tiles off");
+        check_tiles_off(300, "CHAN_MUTE 92");
+        power_up_muted(1'b1);
+        wait_edges(200);
+
+        // srst_n at its minimum length at sixteen phases of pclk, each channel muted in turn
+        for (int part = 0; part < 16 + zero; part++) begin
+            int channel;
+            channel = part % CHANNELS;
+            for (int c = 0; c < channels; c++) begin
+                if (mute_value[c] && c != channel) begin
+                    program_random_bank(c);
+                end
+            end
+            program_zero_bank(channel);
+            mute_change(32'h1 << channel, 4'hf, 32'h0, 4'h0, 1, $sformatf("ch%0d alone", channel));
+            wait_edges(40);
+            srst_at_phase(part, phase);
+            note($sformatf("srst_n low for four sclk edges, released %0.3f ns after a pclk edge, ch%0d muted", phase,
+                           channel));
+            power_up_muted(1'b0);
+            wait_edges(60);
+        end
+
+        // Writes while srst_n is held low complete at once, and the newest is taken after it
+        for (int c = 0; c < channels; c++) begin
+            if (held[c]) begin
+                program_zero_bank(c);
+            end else if (mute_value[c]) begin
+                program_random_bank(c);
+            end
+        end
+        all_modes(CHECK_NONE);
+        mute_checks_off();
+        @(negedge sclk);
+        #(sclk_period * 0.2);
+        srst_n = 1'b0;
+        wait_edges(1);
+        all_modes(CHECK_ZERO);
+        mute_set(8'hff, "with srst_n low");
+        mute_set(held, "with srst_n low");
+        apb_expect(CHAN_MUTE, 32'hffffffff, {24'h0, held});
+        wait_edges(40);
+        srst_n = 1'b1;
+        power_up_muted(1'b0);
+        wait_edges(200);
+
+        // presetn alone: the register reads 0 and the next power-up finds every channel open.
+        // presetn also clears POWER_REQ, so the clamps close before the sclk copy can follow.
+        mute_hand_back();
+        start_closing();
+        presetn = 1'b0;
+        repeat (PRESET_MINIMUM) @(posedge pclk);
+        #1.3;
+        presetn = 1'b1;
+        @(posedge pclk);
+        after_release = edge_index;
+        store_reset_copy();
+        apb_expect(CHAN_MUTE, 32'hffffffff, 32'h0);
+        wait_all_closed(60, "presetn");
+        note($sformatf("presetn: clamps closed at edge %0d, first pclk edge after the release at edge %0d",
+                       close_edge[0], after_release));
+        wait_enable(1'b0, 200, "presetn");
+        all_modes(CHECK_ZERO);
+        for (int c = 0; c < channels; c++) begin
+            model_mute[c] = 1'b0;
+        end
+        mute_value = 8'h00;
+        for (int c = 0; c < channels; c++) begin
+            program_random_bank(c);
+        end
+        power_up(1'b1);
+        wait_edges(100);
+        mute_change(32'h81, 4'hf, 32'h0, 4'h0, 1, "ch0 and ch7 muted after presetn");
+        wait_edges(100);
+        mute_change(32'h00, 4'hf, 32'h0, 4'h0, 1, "ch0 and ch7 unmuted");
+
+        note($sformatf("mute latency over %0d values taken: %0.3f to %0.3f ns, window (%0.3f, %0.3f]", mute_delays,
+                       mute_delay_min, mute_delay_max, mute_floor(), mute_ceiling()));
+        $display("FIGURE mute_latency_min_ns %0.3f", mute_delay_min);
+        $display("FIGURE mute_latency_max_ns %0.3f", mute_delay_max);
+    endtask
+
     // Watchdog
     real watchdog_us = 600.0;
 
@@ -2638,6 +3308,7 @@
             "resets": run_resets();
             "apb": run_apb();
             "scanpath": run_scanpath();
+            "mute": run_mute();
             default: fail({"unknown test ", test_name});
         endcase
         finish_bench();
