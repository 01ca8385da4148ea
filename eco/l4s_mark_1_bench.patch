diff -ruN a/tb/aqm_model.sv b/tb/aqm_model.sv
--- a/tb/aqm_model.sv	2026-12-21 22:42:37.151932529 +0000
+++ b/tb/aqm_model.sv	2026-12-21 22:42:42.321906805 +0000
@@ -30,6 +30,17 @@
         return s;
     endfunction
 
+    // Code of a packet that meets congestion
+    function automatic bit [1:0] congested_code(bit [1:0] ecn, int p_eff, bit [15:0] mark_limit);
+        if (ecn[0]) begin
+            return (p_eff < 16'hFFFF) ? 2'd1 : 2'd2;
+        end
+        if (ecn == 2'd2) begin
+            return (p_eff <= mark_limit) ? 2'd1 : 2'd2;
+        end
+        return 2'd2;
+    endfunction
+
     // Record snapshot taken in one sweep slot
     class record_snapshot;
         int        cycle;
@@ -98,6 +109,11 @@
         // holding register
         bit [31:0] hold [7];
 
+        // decision inputs of the last enqueue
+        int        last_p_eff;
+        bit [15:0] last_limit;
+        bit        last_congested;
+
         // occupancy boundary bookkeeping
         int last_admit_cycle   [CLASSES];
         int last_depart_cycle  [CLASSES];
@@ -229,6 +245,7 @@
                 guard_message = $sformatf("enqueue to queue %0d whose p the model cannot follow", q);
             end
 
+            last_congested = 0;
             if (q >= QUEUES) begin
                 code = 2;
                 enq_range_errors++;
@@ -237,8 +254,11 @@
                 if (p_eff > 16'hFFFF) begin
                     p_eff = 16'hFFFF;
                 end
+                last_p_eff     = p_eff;
+                last_limit     = mark_limit[c];
+                last_congested = (draw < p_eff);
                 if (draw < p_eff) begin
-                    code = (ecn != 0 && p_eff <= mark_limit[c]) ? 2'd1 : 2'd2;
+                    code = congested_code(ecn, p_eff, mark_limit[c]);
                 end else begin
                     code = 0;
                 end
diff -ruN a/tb/aqm_tb.sv b/tb/aqm_tb.sv
--- a/tb/aqm_tb.sv	2026-12-21 22:42:37.152058244 +0000
+++ b/tb/aqm_tb.sv	2026-12-21 22:45:29.368401514 +0000
@@ -126,6 +126,9 @@
         // Verdict of the last enqueue accepted on each pipe, for directed checks
         bit [23:0] last_verdict [8];
 
+        // Congested enqueues by ECN value, p_eff region and code
+        int ecn_cases [4][5][3];
+
         // Dequeue descriptors built from the verdicts of scripted enqueues, while keep_verdicts is set
         bit        keep_verdicts = 0;
         bit [47:0] kept [8][$];
@@ -232,6 +235,7 @@
             expected_verdicts[p].push_back('{cyc + 4, verdict});
             last_verdict[p] = verdict;
             code_count[verdict[1:0]]++;
+            count_ecn_case(p, enq_current[p][25:24], verdict[1:0]);
             enq_count[p]++;
             if (measure_start >= 0 && cyc >= measure_start && (measure_end < 0 || cyc < measure_end)) begin
                 measure_enq[p]++;
@@ -248,6 +252,47 @@
             enq_holding[p] = 0;
         endfunction
 
+        // Regions: MARK_LIMIT - 1, MARK_LIMIT, MARK_LIMIT + 1, 0xFFFE and 0xFFFF
+        function void count_ecn_case(int p, bit [1:0] ecn, bit [1:0] code);
+            int p_eff;
+            int limit;
+            if (!model.slices[p].last_congested || code == 3) begin
+                return;
+            end
+            p_eff = model.slices[p].last_p_eff;
+            limit = model.slices[p].last_limit;
+            if (p_eff == limit - 1) ecn_cases[ecn][0][code]++;
+            if (p_eff == limit)     ecn_cases[ecn][1][code]++;
+            if (p_eff == limit + 1) ecn_cases[ecn][2][code]++;
+            if (p_eff == 16'hFFFE)  ecn_cases[ecn][3][code]++;
+            if (p_eff == 16'hFFFF)  ecn_cases[ecn][4][code]++;
+        endfunction
+
+        // Count the cases in a loop of their own, since the simulator lost the count when note() was
+        // called in the same loop.
+        function int report_ecn_cases();
+            string regions [5] = '{"MARK_LIMIT - 1", "MARK_LIMIT", "MARK_LIMIT + 1", "0xFFFE", "0xFFFF"};
+            string line;
+            int    hit;
+            hit = 0;
+            for (int e = 0; e < 4; e++) begin
+                for (int r = 0; r < 5; r++) begin
+                    if (ecn_cases[e][r][1] + ecn_cases[e][r][2] > 0) begin
+                        hit++;
+                    end
+                end
+            end
+            for (int e = 0; e < 4; e++) begin
+                line = $sformatf("%s %0d/%0d", regions[0], ecn_cases[e][0][1], ecn_cases[e][0][2]);
+                for (int r = 1; r < 5; r++) begin
+                    line = {line, $sformatf(", %s %0d/%0d", regions[r], ecn_cases[e][r][1], ecn_cases[e][r][2])};
+                end
+                note($sformatf("ECN %0d congested, marked/dropped: %s", e, line));
+            end
+            $display("ECN coverage: %0d of 20 cases of ECN value and p_eff region hit", hit);
+            return hit;
+        endfunction
+
         function void accept_dequeue(int p);
             model.slices[p].dequeue(cyc, model.epoch, deq_current[p]);
             check_guard(p);
@@ -2473,6 +2518,135 @@
             check_counter_write(15, 16'h0002, 32'h00000000);
         endtask
 
+        // ECN verdicts around MARK_LIMIT and at the top of p_eff. A queue with a standing packet and an
+        // average above TARGET is swept to p = P_MAX, and a class limit of 0 gives the class its CLASS_TERM.
+        task test_ecn();
+            bit [15:0] term       [8] = '{16'h0000, 16'h1000, 16'h0000, 16'h8000, 16'h0000, 16'h8000, 16'hC000, 16'h0001};
+            bit [15:0] base_p     [8] = '{16'h4000, 16'h3000, 16'h8001, 16'h7FFE, 16'hFFFE, 16'h7FFF, 16'hC000, 16'hFFFF};
+            bit [15:0] base_limit [8] = '{16'h4001, 16'h4000, 16'h8000, 16'hFFFF, 16'hFFFD, 16'hFFFF, 16'hFFFE, 16'h0000};
+            int        p_max [8][8];
+            int        p_eff;
+            int        limit;
+            int        at;
+            bit [31:0] values [$];
+
+            note("configure seeds and classes: ALPHA 4095, TARGET 0, shift 0, P_MAX and MARK_LIMIT per class");
+            seed_slices(32'h0EC0EC00);
+            for (int c = 0; c < CLASSES; c++) begin
+                write_class(15, c, 4095, 0, 0, base_p[c], base_limit[c], 0);
+                for (int s = 0; s < PIPES; s++) begin
+                    p_max[s][c] = base_p[c];
+                end
+            end
+
+            note("slices 4 to 7: random P_MAX and MARK_LIMIT next to each class's p_eff");
+            for (int s = 4; s < PIPES; s++) begin
+                for (int c = 0; c < CLASSES; c++) begin
+                    p_max[s][c] = int'(base_p[c]) + $urandom_range(2) - 1;
+                    p_max[s][c] = (p_max[s][c] < 0) ? 0 : (p_max[s][c] > 16'hFFFF) ? 16'hFFFF : p_max[s][c];
+                    p_eff = p_max[s][c] + term[c];
+                    p_eff = (p_eff > 16'hFFFF) ? 16'hFFFF : p_eff;
+                    case ($urandom_range(3))
+                        0:       limit = p_eff - 1;
+                        1:       limit = p_eff;
+                        2:       limit = p_eff + 1;
+                        default: limit = $urandom_range(16'hFFFF);
+                    endcase
+                    limit = (limit < 0) ? 0 : (limit > 16'hFFFF) ? 16'hFFFF : limit;
+                    values.delete();
+                    values.push_back(p_max[s][c]);
+                    values.push_back(limit);
+                    write_words(s, 16'h0013 + 8 * c, values);
+                end
+            end
+
+            note("queues 8 to 15: one standing packet and an average of 5000");
+            at = ((cyc / 10) + 3) * 10;
+            for (int p = 0; p < PIPES; p++) begin
+                for (int c = 0; c < CLASSES; c++) begin
+                    push_enq(p, enq_descriptor(8 + c, 100), at);
+                    push_enq(p, enq_descriptor(8 + c, 100), at);
+                end
+            end
+            drain();
+            at = ((cyc / 10) + 3) * 10;
+            for (int p = 0; p < PIPES; p++) begin
+                for (int c = 0; c < CLASSES; c++) begin
+                    push_deq_sojourn(p, 8 + c, 100, at, 5000);
+                end
+            end
+            drain();
+
+            note("pool terms: CLASS_LIMIT 0 and CLASS_TERM per class");
+            values.delete();
+            for (int c = 0; c < CLASSES; c++) begin
+                values.push_back(0);
+            end
+            for (int c = 0; c < CLASSES; c++) begin
+                values.push_back(term[c]);
+            end
+            write_words(8, 16'h0010, values);
+            wait_cycles(120);
+            check_registers(8, 16'h0010, 16);
+            check_registers(8, 16'h0028, 8);
+            if (cyc > 7400) begin
+                fail("test error: set-up ran past cycle 7400, so the sweep at 8000 may miss it");
+            end
+
+            // queue 8 + c is swept in cycle 8089 + 10 c and its new p holds 8 cycles later
+            wait_until(8200);
+            for (int s = 0; s < PIPES; s++) begin
+                for (int c = 0; c < CLASSES; c++) begin
+                    if (model.slices[s].prob_at(8 + c, cyc) != p_max[s][c]) begin
+                        fail($sformatf("test error: model p of slice %0d queue %0d is %04h after the sweep, expected %04h",
+                                       s, 8 + c, model.slices[s].prob_at(8 + c, cyc), p_max[s][c]));
+                    end
+                end
+            end
+
+            note("directed: eight packets of each ECN value to each class on every pipe");
+            for (int p = 0; p < PIPES; p++) begin
+                for (int i = 0; i < 8; i++) begin
+                    for (int c = 0; c < CLASSES; c++) begin
+                        for (int e = 0; e < 4; e++) begin
+                            push_enq(p, enq_descriptor(8 + c, 64 + 100 * e + i, e));
+                        end
+                    end
+                end
+            end
+            drain();
+
+            note("random traffic with random ECN values on queues 8 to 15");
+            for (int p = 0; p < PIPES; p++) begin
+                queue_set[p].delete();
+                for (int c = 0; c < CLASSES; c++) begin
+                    queue_set[p].push_back(8 + c);
+                end
+            end
+            length_limit   = 1500;
+            backlog        = 8;
+            random_traffic = 1;
+            wait_cycles(1000);
+            stop_traffic();
+            for (int p = 0; p < PIPES; p++) begin
+                queue_set[p].delete();
+            end
+            if (report_ecn_cases() != 20) begin
+                fail("test error: some case of ECN value and p_eff region got no congested packet");
+            end
+
+            // Each class is read on one slice of the table and on one of random limits.
+            note("records and occupancy of two classes on every slice, word 7 on slices 4 to 7, and the class sums");
+            for (int s = 0; s < PIPES; s++) begin
+                for (int k = 0; k < 2; k++) begin
+                    check_record(s, 8 + (s + 4 * k) % 8, s >= 4);
+                    check_registers(s, 16'h0016 + 8 * ((s + 4 * k) % 8), 1);
+                end
+            end
+            check_registers(8, 16'h0028, 8);
+            note($sformatf("verdicts: %0d admitted, %0d marked, %0d dropped", code_count[0], code_count[1], code_count[2]));
+        endtask
+
         function new(virtual aqm_pins pins, real core_period, string test_name);
             this.pins        = pins;
             this.core_period = core_period;
@@ -2509,6 +2683,7 @@
                 "mgmt_reset":   test_mgmt_reset();
                 "first_access": test_first_access();
                 "short_period": test_short_period();
+                "ecn":          test_ecn();
                 default:        fail($sformatf("unknown test %s", test_name));
             endcase
             drain();
