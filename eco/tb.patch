diff --git a/tb/polaris_jd_tb.sv b/tb/polaris_jd_tb.sv
index f3ea85b..09741b7 100644
--- a/tb/polaris_jd_tb.sv
+++ b/tb/polaris_jd_tb.sv
@@ -11,13 +11,15 @@ module polaris_jd_tb;
     localparam logic [11:0] COMMIT_ADDR        = 12'h014;
     localparam logic [11:0] HALF_COUNT_ADDR    = 12'h018;
     localparam logic [11:0] FABRIC_STATUS_ADDR = 12'h01C;
+    localparam logic [11:0] SAT_COUNT_ADDR     = 12'h020;
     localparam logic [11:0] SHADOW_BASE        = 12'h100;
     localparam int          SHADOW_WORDS       = 14;
     localparam int          SLOT_CONFIG_WORD   = 4;
     localparam int          SCALE_WORD         = 5;
-    localparam logic [31:0] ID_VALUE           = 32'h4A440100;
+    localparam logic [31:0] ID_VALUE           = 32'h4A440103;
 
     localparam int BEATS_PER_HALF   = 88;
+    localparam int HALF_PARTS       = 704;
     localparam int REGISTER_DEPTH   = 1024;
     localparam int RESET_CYCLES     = 8;
     localparam real DRIVE_DELAY     = 0.2;
@@ -180,6 +182,7 @@ module polaris_jd_tb;
     real         fabric_period;
     string       test_name;
     string       case_list;
+    string       cases_dir;
     int unsigned seed;
     int unsigned random_state;
     longint      progress_limit;
@@ -195,6 +198,7 @@ module polaris_jd_tb;
     logic        core_ready;
     logic [31:0] lanes_value;
     logic        lanes_known;
+    logic [9:0]  sat_count;
 
     // case vectors
     logic [31:0] count_words [4];
@@ -216,6 +220,12 @@ module polaris_jd_tb;
     int          stream_carriers;
     int          carrier_step;
 
+    // the model's SAT_COUNT after each data half of the case
+    localparam int SAT_DEPTH = 64;
+    logic [11:0] sat_words [SAT_DEPTH];
+    int          sat_halves;
+    logic        sat_active;
+
     // figures of the last case
     longint      half_cycles;
     longint      slot_cycles;
@@ -299,7 +309,7 @@ module polaris_jd_tb;
     endfunction
 
     function automatic logic is_mapped(input logic [11:0] addr);
-        return addr[1:0] == 2'b00 && (addr <= FABRIC_STATUS_ADDR || is_shadow(addr));
+        return addr[1:0] == 2'b00 && (addr <= SAT_COUNT_ADDR || is_shadow(addr));
     endfunction
 
     function automatic logic is_local(input logic [11:0] addr);
@@ -308,7 +318,7 @@ module polaris_jd_tb;
 
     function automatic logic is_read_only(input logic [11:0] addr);
         return addr == ID_ADDR || addr == LANES_ADDR || addr == STATUS_ADDR
-            || addr == HALF_COUNT_ADDR || addr == FABRIC_STATUS_ADDR;
+            || addr == HALF_COUNT_ADDR || addr == FABRIC_STATUS_ADDR || addr == SAT_COUNT_ADDR;
     endfunction
 
     function automatic logic [31:0] shadow_mask(input int word);
@@ -337,6 +347,7 @@ module polaris_jd_tb;
         status_carrier = 2'd0;
         sink.halves_since_reset = 0;
         sink.half_count = 0;
+        sat_count = 10'd0;
     endtask
 
     // expected response and read value of one access, whose effect goes into the model;
@@ -401,6 +412,7 @@ module polaris_jd_tb;
             COMMIT_ADDR:        read_value = 32'h0;
             HALF_COUNT_ADDR:    read_value = sink.halves_since_reset & 32'hFFFF;
             FABRIC_STATUS_ADDR: read_value = {31'h0, core_ready};
+            SAT_COUNT_ADDR:     read_value = {22'h0, sat_count};
             default: begin
                 carrier = shadow_carrier(addr);
                 word = shadow_word(addr);
@@ -522,7 +534,7 @@ module polaris_jd_tb;
         logic [11:0] addresses [64];
         int count;
         count = 0;
-        for (logic [11:0] a = ID_ADDR; a <= FABRIC_STATUS_ADDR; a += 4)
+        for (logic [11:0] a = ID_ADDR; a <= SAT_COUNT_ADDR; a += 4)
             addresses[count++] = a;
         for (int c = 0; c < 3; c++)
             for (int w = 0; w < SHADOW_WORDS; w++)
@@ -588,7 +600,7 @@ module polaris_jd_tb;
     // case vectors
     task automatic load_case(input string name);
         string directory;
-        directory = {"tests/cases/", name, "/"};
+        directory = {cases_dir, name, "/"};
         current_case = name;
 
         for (int i = 0; i < 4; i++)
@@ -620,6 +632,19 @@ module polaris_jd_tb;
         if (sink.count % BEATS_PER_HALF != 0)
             fail($sformatf("case %s: %0d soft-symbol beats is not whole halves", name, sink.count));
 
+        for (int i = 0; i < SAT_DEPTH; i++)
+            sat_words[i] = 12'hFFF;
+        $readmemh({directory, "sat.memh"}, sat_words);
+        sat_halves = 0;
+        while (sat_halves < SAT_DEPTH && sat_words[sat_halves] !== 12'hFFF)
+            sat_halves++;
+        if (sat_halves != sink.count / BEATS_PER_HALF)
+            fail($sformatf("case %s: sat.memh holds %0d counts for %0d halves", name, sat_halves,
+                           sink.count / BEATS_PER_HALF));
+        for (int i = 0; i < sat_halves; i++)
+            if ($isunknown(sat_words[i]) || sat_words[i] > HALF_PARTS)
+                fail($sformatf("case %s: sat.memh count of half %0d out of range", name, i));
+
         irq_words[0] = 4'hF;
         $readmemh({directory, "irq.memh"}, irq_words);
         if (irq_words[0][3] !== 1'b0)
@@ -840,12 +865,16 @@ module polaris_jd_tb;
         field_base = source.field_count;
         slot_count = 0;
         sink.restart();
+        sink.last_allowed = 1;
+        sink.last_held = 0;
+        sat_active = 1'b1;
         source.start(0);
         status_carrier_known = 1'b0;
 
         fork
             if (poll_enable)
                 poll_status();
+            check_sat_counts();
         join_none
         if (name == "rewrite")
             rewrite_in_flight();
@@ -854,6 +883,9 @@ module polaris_jd_tb;
         // the poller may sleep past the end of the stream: the next case must not start under it
         while (poll_enable && (ahb.busy || poll_active))
             @(posedge clk_fabric);
+        while (sat_active)
+            @(posedge clk_fabric);
+        sink.last_allowed = NO_HOLD;
 
         core_cycles(100);
         finish_case(name, sink.halves_since_reset - halves_before);
@@ -889,9 +921,42 @@ module polaris_jd_tb;
         $display("case %s: %0d first-data-field times checked at %0d lanes", name, checked, lanes_value);
     endtask
 
+    // SAT_COUNT read after the last beat of each half of the case. The sink holds the last beat
+    // of the next half until the read is done, so the read must return this half's count.
+    task automatic check_sat_counts();
+        logic [31:0] value;
+        logic error;
+        logic aborted;
+        for (int h = 0; h < sat_halves; h++) begin
+            while (sink.half_count <= h)
+                @(posedge clk_core);
+            sat_count = sat_words[h][9:0];
+
+            // a fabric reset aborts the read, which is then made again
+            aborted = 1'b1;
+            for (int i = 0; i < 64 && aborted; i++)
+                access_raw(1'b0, SAT_COUNT_ADDR, 32'h0, value, error, aborted);
+            if (aborted)
+                fail($sformatf("case %s: SAT_COUNT read after half %0d aborted", current_case, h));
+            if (error)
+                fail($sformatf("case %s: SAT_COUNT read after half %0d ended with ERROR", current_case, h));
+            if (value !== {22'h0, sat_count})
+                fail($sformatf("case %s: SAT_COUNT read %0d after half %0d, the model gives %0d",
+                               current_case, value, h, sat_count));
+            sink.last_allowed = h + 2;
+        end
+        sat_active = 1'b0;
+    endtask
+
     task automatic finish_case(input string name, input int halves);
         check_register(HALF_COUNT_ADDR);
 
+        // a write leaves the count of the last half
+        list_begin();
+        list_add(1'b1, SAT_COUNT_ADDR, 3'd2, {22'h0, ~sat_count});
+        list_add(1'b0, SAT_COUNT_ADDR, 3'd2, 32'h0);
+        list_end();
+
         irq_status = irq_expected;
         irq_status_known = 3'b111;
         check_register(IRQ_STATUS_ADDR);
@@ -911,6 +976,8 @@ module polaris_jd_tb;
         check_register(STATUS_ADDR);
         $display("case %s: %0d sample beats, %0d soft-symbol beats in %0d halves checked", name,
                  source.count, sink.count, halves);
+        $display("case %s: SAT_COUNT checked after %0d halves, last beats held %0d cycles for the reads",
+                 name, sat_halves, sink.last_held);
     endtask
 
     // the pending bits after the malformed case are read back rather than predicted
@@ -1150,6 +1217,7 @@ module polaris_jd_tb;
         access_checked(1'b0, LANES_ADDR, 32'h0);
         access_checked(1'b1, IRQ_ENABLE_ADDR, 32'h5);
         access_checked(1'b0, HALF_COUNT_ADDR, 32'h0);
+        access_checked(1'b0, SAT_COUNT_ADDR, 32'h0);
         access_checked(1'b1, COMMIT_ADDR, 32'h1);
         access_checked(1'b0, shadow_addr(0, 0), 32'h0);
 
@@ -1271,6 +1339,7 @@ module polaris_jd_tb;
             list_add(1'b1, IRQ_ENABLE_ADDR, 3'd2, 32'h3 ^ k);
             list_add(1'b0, IRQ_ENABLE_ADDR, 3'd2, 32'h0);
             list_add(1'b0, HALF_COUNT_ADDR, 3'd2, 32'h0);
+            list_add(1'b0, SAT_COUNT_ADDR, 3'd2, 32'h0);
             list_end();
         end
         write_register(IRQ_ENABLE_ADDR, 32'h0);
@@ -1354,6 +1423,12 @@ module polaris_jd_tb;
                 fabric_reset_in_traffic();
             end
         join
+
+        // the count of the last half goes with a core reset
+        assert_core_reset();
+        #(fabric_period * RESET_CYCLES);
+        release_core_reset_with_access();
+        check_all_registers();
     endtask
 
     task automatic fabric_reset_in_traffic();
@@ -1464,8 +1539,8 @@ module polaris_jd_tb;
 
     task automatic refused_accesses();
         logic [11:0] unmapped [12];
-        unmapped[0] = 12'h020;
-        unmapped[1] = 12'h024;
+        unmapped[0] = 12'h024;
+        unmapped[1] = 12'h028;
         unmapped[2] = 12'h0FC;
         unmapped[3] = 12'h138;
         unmapped[4] = 12'h13C;
@@ -1494,6 +1569,7 @@ module polaris_jd_tb;
             list_add(1'b1, shadow_addr(1, 2), 3'(s), 32'h1357_9BDF);
             list_add(1'b0, ID_ADDR, 3'(s), 32'h0);
             list_add(1'b0, FABRIC_STATUS_ADDR, 3'(s), 32'h0);
+            list_add(1'b0, SAT_COUNT_ADDR, 3'(s), 32'h0);
             list_end();
         end
         for (int offset = 1; offset < 4; offset++) begin
@@ -1531,6 +1607,8 @@ module polaris_jd_tb;
         list_begin();
         list_add(1'b1, FABRIC_STATUS_ADDR, 3'd2, 32'h0);
         list_add(1'b0, COMMIT_ADDR, 3'd2, 32'h0);
+        list_add(1'b1, SAT_COUNT_ADDR, 3'd2, 32'h0000_03FF);
+        list_add(1'b0, SAT_COUNT_ADDR, 3'd2, 32'h0);
         list_end();
         check_all_registers();
     endtask
@@ -1749,7 +1827,7 @@ module polaris_jd_tb;
                 if (choice < 50)
                     addr = shadow_addr(next_random() % 3, next_random() % SHADOW_WORDS);
                 else if (choice < 75)
-                    addr = 12'(4 * (next_random() % 8));
+                    addr = 12'(4 * (next_random() % 9));
                 else if (choice < 85)
                     addr = 12'(next_random());
                 else if (choice < 92) begin
@@ -1839,6 +1917,9 @@ module polaris_jd_tb;
         poll_reads = 0;
         slot_count = 0;
         carrier_step = 0;
+        sat_count = 10'd0;
+        sat_halves = 0;
+        sat_active = 1'b0;
         half_cycles = 0;
         slot_cycles = 0;
         fabric_period = 10.0;
@@ -1854,6 +1935,10 @@ module polaris_jd_tb;
             case_list = test_name == "workload" ? "workload" : "";
         if (!$value$plusargs("seed=%d", seed))
             seed = 1;
+        if (!$value$plusargs("cases_dir=%s", cases_dir))
+            cases_dir = "tests/cases/";
+        if (cases_dir.len() > 0 && cases_dir.getc(cases_dir.len() - 1) != "/")
+            cases_dir = {cases_dir, "/"};
         random_state = seed * 32'h27D4EB2F + 32'h61C88647;
         if (random_state == 0)
             random_state = 1;
diff --git a/tb/polaris_jd_tb_sink.sv b/tb/polaris_jd_tb_sink.sv
index e31892e..b425f6c 100644
--- a/tb/polaris_jd_tb_sink.sv
+++ b/tb/polaris_jd_tb_sink.sv
@@ -36,6 +36,10 @@ module polaris_jd_tb_sink (
     int          pause_before_last;
     int          paused_at;
 
+    // halves whose last beat may be taken, and the cycles that the limit held a last beat
+    int          last_allowed;
+    int          last_held;
+
     event        half_done;
 
     function automatic int unsigned next_random();
@@ -74,6 +78,8 @@ module polaris_jd_tb_sink (
         hold_last = 1'b0;
         pause_before_last = 0;
         paused_at = -1;
+        last_allowed = 1 << 30;
+        last_held = 0;
         random_state = 32'hA54FF53A;
         tready = 1'b0;
     end
@@ -154,6 +160,9 @@ module polaris_jd_tb_sink (
         if (stall_left > 0) begin
             stall_left--;
             ready_now = 1'b0;
+        end else if (half_count >= last_allowed && received < count && expected[received][64]) begin
+            last_held++;
+            ready_now = 1'b0;
         end else if (hold_last && received < count && expected[received][64]) begin
             ready_now = 1'b0;
         end else if (busy_left > 0) begin
