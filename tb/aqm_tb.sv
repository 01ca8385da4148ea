// AQM top-level testbench

`timescale 1ns/1ps

// Pins between the bench and the device
interface aqm_pins;
    logic             core_clk;
    logic             mgmt_clk;
    logic             core_rst_n;
    logic             mgmt_rst_n;

    logic [7:0]       enq_valid;
    wire  [7:0]       enq_ready;
    logic [7:0][47:0] enq_data;
    wire  [7:0]       vrd_valid;
    wire  [7:0][23:0] vrd_data;
    logic [7:0]       deq_valid;
    wire  [7:0]       deq_ready;
    logic [7:0][47:0] deq_data;

    logic             mgmt_in_valid;
    wire              mgmt_in_ready;
    logic [31:0]      mgmt_in_data;
    wire              mgmt_out_valid;
    logic             mgmt_out_ready;
    wire  [31:0]      mgmt_out_data;
endinterface

// Stimulus, checks and tests
package aqm_bench_pkg;

    import aqm_model_pkg::*;

    // Timing that depends on the product. Class registers are written only while CLASS_WRITE_LEAD cycles
    // are left before the next tick. At 768 queues the sweep leaves about 310 idle cycles of the default
    // period, and a write of 16 words was seen to take up to 220 cycles. The workload reads records
    // between the first sweep and the next tick, from READS_RESUME to READS_STOP.
`ifdef AQM_Q768
    localparam int CLASS_WRITE_LEAD = 260;
    localparam int READS_RESUME     = 15700;
    localparam int READS_STOP       = 15850;
    localparam int LIMITS_DROPS     = 600;
`else
    localparam int CLASS_WRITE_LEAD = 600;
    localparam int READS_RESUME     = 13300;
    localparam int READS_STOP       = 15400;
    localparam int LIMITS_DROPS     = 65540;
`endif

    typedef struct {
        int        due;
        bit [23:0] data;
    } verdict_t;

    typedef struct {
        bit [47:0] data;
        int        not_before;
    } item_t;

    typedef struct {
        bit [47:0] data;
        int        cycle;
    } pending_t;

    typedef struct {
        bit [31:0] word;
        int        id;
        bit        first;
        bit        hold;
    } tx_t;

    class aqm_bench;
        virtual aqm_pins pins;
        real             core_period;

        // Run state and reporting
        int       cyc = 0;
        top_model model;
        string    test_name = "workload";
        int       errors    = 0;
        string    first_error = "";
        bit       finished  = 0;

        function void note(string message);
            $display("[%0.1f ns, cycle %0d] %s: %s", $realtime, cyc, test_name, message);
        endfunction

        function void fail(string message);
            errors++;
            $display("ERROR [%0.1f ns, cycle %0d] %s: %s", $realtime, cyc, test_name, message);
            if (first_error == "") begin
                first_error = message;
            end
            if (errors >= 20 && !finished) begin
                finish_run();
            end
        endfunction

        function void finish_run();
            finished = 1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %s: %0d mismatches, first: %s", test_name, errors, first_error);
                $error("bench failed");
            end
            $finish;
        endfunction

        // Core side state
        bit  core_synced    = 0;
        bit  core_pin_reset = 0;
        int  core_pin_cycles = 0;
        bit  checks_armed   = 0;
        bit  verdict_gap [8];
        verdict_t expected_verdicts [8][$];

        // Traffic sources
        item_t     enq_script  [8][$];
        item_t     deq_script  [8][$];
        bit        enq_holding [8];
        bit [47:0] enq_current [8];
        bit        deq_holding [8];
        bit [47:0] deq_current [8];
        bit        deq_filler  [8];
        bit        random_traffic = 0;
        int        backlog        = 600;
        int        length_limit   = 16383;
        int        reserved_queue = -1;
        pending_t  pending       [8][$];
        int        hot_queue     [8][16];
        int        queue_set     [8][$];
        int        recent_queue  [8][3];
        int        enq_count     [8];
        int        deq_count     [8];
        int        code_count    [4];
        int        measure_start = -1;
        int        measure_end   = -1;
        int        measure_enq   [8];
        int        measure_deq   [8];

        // Verdict of the last enqueue accepted on each pipe, for directed checks
        bit [23:0] last_verdict [8];

        // Congested enqueues by ECN value, p_eff region and code
        int ecn_cases [4][5][3];

        // Dequeue descriptors built from the verdicts of scripted enqueues, while keep_verdicts is set
        bit        keep_verdicts = 0;
        bit [47:0] kept [8][$];

        // Management host state
        tx_t         tx_queue [$];
        bit          tx_release = 0;
        mgmt_request requests [int];
        mgmt_request outstanding [$];
        int          next_id = 0;
        int          rx_state = 0;
        int          rx_left  = 0;
        mgmt_request rx_request;
        int          out_ready_mode = 0;
        int          out_stop_after = -1;
        bit          host_flush_request = 0;
        int          capture_pending [8];
        int          mgmt_reset_edges = 0;
        int          core_low_edges   = 0;
        int          core_release_edges = 1000;

        // Presentation of descriptors
        function bit [47:0] random_enqueue(int p);
            int r;
            int q;
            int length;
            r = $urandom_range(99);
            if (queue_set[p].size() > 0) begin
                q = queue_set[p][$urandom_range(queue_set[p].size() - 1)];
            end else if (r < 20) begin
                q = recent_queue[p][$urandom_range(2)];
            end else if (r < 55) begin
                q = hot_queue[p][$urandom_range(15)];
            end else if (r < 99) begin
                q = $urandom_range(QUEUES - 1);
            end else begin
                q = QUEUES + $urandom_range(1023 - QUEUES);
            end
            if (q == reserved_queue) begin
                q = reserved_queue - 1;
            end
            if ($urandom_range(9) == 0) begin
                length = $urandom_range(length_limit);
            end else begin
                length = $urandom_range(length_limit < 1518 ? length_limit : 1518, 0);
            end
            return {22'($urandom), 2'($urandom_range(3)), 14'(length), 10'(q)};
        endfunction

        function bit [47:0] random_dequeue(int p, output bit filler);
            int pick;
            int limit;
            filler = 0;
            if (pending[p].size() > backlog) begin
                limit = pending[p].size() > 8 ? 7 : pending[p].size() - 1;
                pick  = $urandom_range(limit);
                if (cyc - pending[p][pick].cycle >= 16) begin
                    random_dequeue = pending[p][pick].data;
                    pending[p].delete(pick);
                    return random_dequeue;
                end
            end
            filler = 1;
            if ($urandom_range(1) == 1) begin
                return {3'($urandom), !model.epoch, 20'($urandom), 14'($urandom), 10'($urandom_range(QUEUES - 1))};
            end
            return {3'($urandom), model.epoch, 20'($urandom), 14'($urandom), 10'(QUEUES + $urandom_range(1023 - QUEUES))};
        endfunction

        function void fetch(int p);
            bit filler;
            if (!enq_holding[p]) begin
                if (enq_script[p].size() > 0) begin
                    if (enq_script[p][0].not_before <= cyc) begin
                        enq_current[p] = enq_script[p].pop_front().data;
                        enq_holding[p] = 1;
                    end
                end else if (random_traffic) begin
                    enq_current[p] = random_enqueue(p);
                    enq_holding[p] = 1;
                end
            end
            if (!deq_holding[p]) begin
                if (deq_script[p].size() > 0) begin
                    if (deq_script[p][0].not_before <= cyc) begin
                        deq_current[p] = deq_script[p].pop_front().data;
                        deq_holding[p] = 1;
                        deq_filler[p]  = 0;
                    end
                end else if (random_traffic) begin
                    deq_current[p] = random_dequeue(p, filler);
                    deq_holding[p] = 1;
                    deq_filler[p]  = filler;
                end
            end
        endfunction

        function void accept_enqueue(int p);
            bit [23:0] verdict;
            int        q;
            q = enq_current[p][9:0];
            verdict = model.slices[p].enqueue(cyc, model.epoch, enq_current[p]);
            check_guard(p);
            expected_verdicts[p].push_back('{cyc + 4, verdict});
            last_verdict[p] = verdict;
            code_count[verdict[1:0]]++;
            count_ecn_case(p, enq_current[p][25:24], verdict[1:0]);
            enq_count[p]++;
            if (measure_start >= 0 && cyc >= measure_start && (measure_end < 0 || cyc < measure_end)) begin
                measure_enq[p]++;
            end
            if (random_traffic && verdict[1:0] != 2) begin
                pending[p].push_back('{{3'($urandom), verdict[22], verdict[21:2], enq_current[p][23:0]}, cyc});
            end
            if (keep_verdicts && verdict[1:0] != 2) begin
                kept[p].push_back({3'($urandom), verdict[22], verdict[21:2], enq_current[p][23:0]});
            end
            recent_queue[p][2] = recent_queue[p][1];
            recent_queue[p][1] = recent_queue[p][0];
            recent_queue[p][0] = q;
            enq_holding[p] = 0;
        endfunction

        // Regions: MARK_LIMIT - 1, MARK_LIMIT, MARK_LIMIT + 1, 0xFFFE and 0xFFFF
        function void count_ecn_case(int p, bit [1:0] ecn, bit [1:0] code);
            int p_eff;
            int limit;
            if (!model.slices[p].last_congested || code == 3) begin
                return;
            end
            p_eff = model.slices[p].last_p_eff;
            limit = model.slices[p].last_limit;
            if (p_eff == limit - 1) ecn_cases[ecn][0][code]++;
            if (p_eff == limit)     ecn_cases[ecn][1][code]++;
            if (p_eff == limit + 1) ecn_cases[ecn][2][code]++;
            if (p_eff == 16'hFFFE)  ecn_cases[ecn][3][code]++;
            if (p_eff == 16'hFFFF)  ecn_cases[ecn][4][code]++;
        endfunction

        // Count the cases in a loop of their own, since the simulator lost the count when note() was
        // called in the same loop.
        function int report_ecn_cases();
            string regions [5] = '{"MARK_LIMIT - 1", "MARK_LIMIT", "MARK_LIMIT + 1", "0xFFFE", "0xFFFF"};
            string line;
            int    hit;
            hit = 0;
            for (int e = 0; e < 4; e++) begin
                for (int r = 0; r < 5; r++) begin
                    if (ecn_cases[e][r][1] + ecn_cases[e][r][2] > 0) begin
                        hit++;
                    end
                end
            end
            for (int e = 0; e < 4; e++) begin
                line = $sformatf("%s %0d/%0d", regions[0], ecn_cases[e][0][1], ecn_cases[e][0][2]);
                for (int r = 1; r < 5; r++) begin
                    line = {line, $sformatf(", %s %0d/%0d", regions[r], ecn_cases[e][r][1], ecn_cases[e][r][2])};
                end
                note($sformatf("ECN %0d congested, marked/dropped: %s", e, line));
            end
            $display("ECN coverage: %0d of 20 cases of ECN value and p_eff region hit", hit);
            return hit;
        endfunction

        function void accept_dequeue(int p);
            model.slices[p].dequeue(cyc, model.epoch, deq_current[p]);
            check_guard(p);
            deq_count[p]++;
            if (measure_start >= 0 && cyc >= measure_start && (measure_end < 0 || cyc < measure_end)) begin
                measure_deq[p]++;
            end
            deq_holding[p] = 0;
        endfunction

        function void check_guard(int p);
            if (model.slices[p].guard_message != "") begin
                fail($sformatf("test error on pipe %0d: %s", p, model.slices[p].guard_message));
                model.slices[p].guard_message = "";
            end
            if (model.slices[p].boundary_ambiguous) begin
                fail($sformatf("test error on pipe %0d: occupancy limit reached next to an opposite update", p));
                model.slices[p].boundary_ambiguous = 0;
            end
        endfunction

        // Drive the pipes for this cycle and take the accepted descriptors into the model
        function void present(bit live, bit [7:0] enq_ok, bit [7:0] deq_ok);
            for (int p = 0; p < PIPES; p++) begin
                fetch(p);
                pins.enq_valid[p] = enq_holding[p];
                pins.enq_data[p]  = enq_current[p];
                pins.deq_valid[p] = deq_holding[p];
                pins.deq_data[p]  = deq_current[p];
                if (live && enq_holding[p] && enq_ok[p]) begin
                    if (model.term_unsteady(enq_current[p][2:0], cyc) && enq_current[p][9:0] < QUEUES) begin
                        fail($sformatf("test error on pipe %0d: enqueue while the pool term of class %0d settles",
                                       p, enq_current[p][2:0]));
                    end
                    accept_enqueue(p);
                end
                if (live && deq_holding[p] && deq_ok[p]) begin
                    accept_dequeue(p);
                end
            end
        endfunction

        // The slices have entered a core reset
        function void slices_in_reset();
            note("slices in core reset");
            core_synced    = 0;
            core_pin_reset = 0;
            model.core_reset();
            for (int p = 0; p < PIPES; p++) begin
                expected_verdicts[p].delete();
                verdict_gap[p] = 0;
                if (deq_holding[p] && deq_filler[p]) begin
                    deq_holding[p] = 0;
                end
            end
        endfunction

        // Core side, one step in the middle of every cycle
        function void core_step();
            bit [7:0] enq_r;
            bit [7:0] deq_r;
            bit [7:0] vrd_v;
            bit       expected_ready;
            verdict_t expected;

            enq_r = pins.enq_ready;
            deq_r = pins.deq_ready;
            vrd_v = pins.vrd_valid;

            if (checks_armed && ($isunknown(pins.enq_ready) || $isunknown(pins.deq_ready) || $isunknown(pins.vrd_valid))) begin
                fail($sformatf("unknown ready or verdict valid: enq %b deq %b vrd %b", pins.enq_ready, pins.deq_ready, pins.vrd_valid));
            end

            if (core_pin_reset) begin
                core_pin_cycles++;
                if (core_pin_cycles == 64) begin
                    fail("core reset did not reach the slices within 64 cycles");
                end
            end

            if (!core_synced) begin
                if (checks_armed && vrd_v != 0) begin
                    fail($sformatf("verdict valid %b while the slices are in reset", vrd_v));
                end
                if (pins.enq_ready === 8'hFF && pins.deq_ready === 8'hFF) begin
                    cyc         = CLEAR_CYCLES;
                    core_synced = 1;
                    note("ready high, taken as cycle 128");
                end else begin
                    if (checks_armed && (enq_r != 0 || deq_r != 0)) begin
                        fail($sformatf("ready enq %b deq %b differ across pipes after reset", enq_r, deq_r));
                    end
                    present(0, 0, 0);
                    return;
                end
            end else begin
                cyc++;
            end

            expected_ready = (cyc % 10) != 9;
            if (enq_r != {8{expected_ready}} || deq_r != {8{expected_ready}}) begin
                if (core_pin_reset && enq_r == 0 && deq_r == 0) begin
                    slices_in_reset();
                    present(0, 0, 0);
                    return;
                end
                fail($sformatf("ready enq %b deq %b, expected %b", enq_r, deq_r, expected_ready));
            end

            // verdicts
            for (int p = 0; p < PIPES; p++) begin
                if (expected_verdicts[p].size() > 0 && expected_verdicts[p][0].due == cyc) begin
                    expected = expected_verdicts[p].pop_front();
                    if (!vrd_v[p]) begin
                        if (core_pin_reset) begin
                            verdict_gap[p] = 1;
                        end else begin
                            fail($sformatf("pipe %0d: no verdict, expected %06h (code %0d) for the descriptor of cycle %0d",
                                           p, expected.data, expected.data[1:0], cyc - 4));
                        end
                    end else if (verdict_gap[p]) begin
                        fail($sformatf("pipe %0d: verdict after one was already withheld for the core reset", p));
                    end else if (pins.vrd_data[p] !== expected.data) begin
                        fail($sformatf("pipe %0d: verdict %06h, expected %06h (code %0d, stamp %05h, epoch %0d) for the descriptor of cycle %0d",
                                       p, pins.vrd_data[p], expected.data, expected.data[1:0], expected.data[21:2],
                                       expected.data[22], cyc - 4));
                    end
                end else if (vrd_v[p]) begin
                    fail($sformatf("pipe %0d: unexpected verdict %06h", p, pins.vrd_data[p]));
                end
            end

            // ticks, sweep slots and the pool
            if (cyc > 0 && cyc % (model.period == 0 ? 1 : model.period) == 0) begin
                foreach (model.slices[i]) begin
                    model.slices[i].tick(cyc);
                end
            end
            if (cyc % 10 == 9) begin
                foreach (model.slices[i]) begin
                    model.slices[i].sweep_slot(cyc);
                    check_guard(i);
                end
            end
            foreach (model.slices[i]) begin
                if (capture_pending[i] > 0 && model.slices[i].sweep_running && !model.slices[i].captures_waiting) begin
                    model.slices[i].shift_sweep();
                end
            end
            model.update_pool(cyc);

            present(1, enq_r, deq_r);
        endfunction

        // Management host
        function int host_send(bit [31:0] words [$]);
            mgmt_request r;
            r = new(next_id, words);
            if (r.target < 8) begin
                r.sweep_events = model.slices[r.target].sweep_events;
            end
            next_id++;
            requests[r.id] = r;
            outstanding.push_back(r);
            foreach (words[i]) begin
                tx_queue.push_back('{words[i], r.id, i == 0, 0});
            end
            if (is_capture(r)) begin
                capture_pending[r.target]++;
            end
            return r.id;
        endfunction

        function bit is_capture(mgmt_request r);
            int first;
            int last;
            if (!r.good_read || r.target > 7) begin
                return 0;
            end
            first = r.address;
            last  = r.address + r.count - 1;
            for (int a = first; a <= last; a++) begin
                if (a >= 16'h8000 && (a % 8 == 0 || a % 8 == 7)) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        function void request_closed(mgmt_request r);
            if (is_capture(r)) begin
                capture_pending[r.target]--;
            end
        endfunction

        function void host_flush();
            tx_queue.delete();
            foreach (outstanding[i]) begin
                outstanding[i].dropped = 1;
                outstanding[i].done    = 1;
                request_closed(outstanding[i]);
            end
            outstanding.delete();
            rx_state = 0;
        endfunction

        function void header_sent(int id);
            mgmt_request r;
            r = requests[id];
            r.sent       = 1;
            r.sent_cycle = cyc;

            // A word taken just as the management reset arrives belongs to a packet that the reset drops.
            if (!pins.mgmt_rst_n) begin
                note($sformatf("request %0d taken as the management reset starts, dropped", id));
                for (int i = tx_queue.size() - 1; i >= 0; i--) begin
                    if (tx_queue[i].id == id) begin
                        tx_queue.delete(i);
                    end
                end
                foreach (outstanding[i]) begin
                    if (outstanding[i].id == id) begin
                        outstanding.delete(i);
                        break;
                    end
                end
                r.dropped = 1;
                r.done    = 1;
                request_closed(r);
                return;
            end
            if (!pins.core_rst_n || core_release_edges < 16) begin
                r.may_cut = 1;
            end
            if (core_low_edges >= 8) begin
                fail($sformatf("request %0d header taken while the core has been in reset for %0d management cycles",
                               id, core_low_edges));
            end
        endfunction

        function void receive_word(bit [31:0] word);
            int  count;
            bit  ok;
            case (rx_state)
                0: begin
                    if (outstanding.size() == 0) begin
                        fail($sformatf("response word %08h with no request outstanding", word));
                        return;
                    end
                    rx_request = outstanding[0];
                    if (word[31:28] != rx_request.opcode || word[27:24] != rx_request.target
                            || word[15:0] != rx_request.address) begin
                        fail($sformatf("request %0d: response header %08h does not echo request header %08h",
                                       rx_request.id, word, rx_request.words[0]));
                    end
                    count = word[23:16];
                    if (rx_request.good_read) begin
                        ok = (count == rx_request.count) || (rx_request.may_cut && count == 0);
                    end else begin
                        ok = (count == 0);
                    end
                    if (!ok) begin
                        fail($sformatf("request %0d: response header %08h has data count %0d for request %08h",
                                       rx_request.id, word, count, rx_request.words[0]));
                    end
                    rx_request.response_count = count;
                    rx_request.data.delete();
                    rx_left  = count;
                    rx_state = (count > 0) ? 1 : 2;
                end
                1: begin
                    rx_request.data.push_back(word);
                    rx_left--;
                    if (rx_left == 0) begin
                        rx_state = 2;
                    end
                end
                default: begin
                    if (word[31:8] != 0) begin
                        fail($sformatf("request %0d: status word %08h has upper bits set", rx_request.id, word));
                    end
                    if (rx_request.malformed) begin
                        ok = (word[7:0] == 1) || (rx_request.may_cut && word[7:0] == 2);
                    end else begin
                        ok = (word[7:0] == 0) || (rx_request.may_cut && word[7:0] == 2);
                    end
                    if (!ok) begin
                        fail($sformatf("request %0d (%08h): status %02h", rx_request.id, rx_request.words[0], word[7:0]));
                    end
                    if (word[7:0] == 0 && rx_request.good_read && rx_request.response_count != rx_request.count) begin
                        fail($sformatf("request %0d: done with %0d data words, expected %0d",
                                       rx_request.id, rx_request.response_count, rx_request.count));
                    end
                    rx_request.status     = word[7:0];
                    rx_request.done       = 1;
                    rx_request.done_cycle = cyc;
                    request_closed(rx_request);
                    void'(outstanding.pop_front());
                    rx_state = 0;
                end
            endcase
        endfunction

        // Management side, one step in the middle of every management cycle
        function void mgmt_step();
            bit  in_ready;
            bit  out_valid;
            bit  take;
            tx_t word;

            if (host_flush_request) begin
                host_flush();
                host_flush_request = 0;
            end

            mgmt_reset_edges   = pins.mgmt_rst_n ? 0 : mgmt_reset_edges + 1;
            core_low_edges     = pins.core_rst_n ? 0 : core_low_edges + 1;
            core_release_edges = pins.core_rst_n ? core_release_edges + 1 : 0;

            if (checks_armed && ($isunknown(pins.mgmt_in_ready) || $isunknown(pins.mgmt_out_valid))) begin
                fail($sformatf("unknown management ready or valid: in_ready %b out_valid %b", pins.mgmt_in_ready, pins.mgmt_out_valid));
            end
            in_ready  = (pins.mgmt_in_ready === 1'b1);
            out_valid = (pins.mgmt_out_valid === 1'b1);
            if (mgmt_reset_edges >= 6 && (in_ready || out_valid)) begin
                fail($sformatf("management port active during management reset: in_ready %b out_valid %b", in_ready, out_valid));
            end

            // transmit
            if (tx_queue.size() > 0 && (!tx_queue[0].hold || tx_release)) begin
                pins.mgmt_in_valid = 1;
                pins.mgmt_in_data  = tx_queue[0].word;
                if (in_ready) begin
                    word = tx_queue.pop_front();
                    if (word.first) begin
                        header_sent(word.id);
                    end
                end
            end else begin
                pins.mgmt_in_valid = 0;
                pins.mgmt_in_data  = $urandom;
            end

            // receive
            case (out_ready_mode)
                0: take = 1;
                1: take = ($urandom_range(3) != 0);
                default: take = 0;
            endcase
            if (out_stop_after == 0) begin
                take = 0;
            end

            // Take no word before the resets at power-up have acted, since the outputs start unknown
            if (!checks_armed) begin
                take = 0;
            end
            pins.mgmt_out_ready = take;
            if (out_valid && take) begin
                if (checks_armed && $isunknown(pins.mgmt_out_data)) begin
                    fail($sformatf("unknown bits in response word %h", pins.mgmt_out_data));
                end
                if (out_stop_after > 0) begin
                    out_stop_after--;
                end
                receive_word(pins.mgmt_out_data);
            end
        endfunction

        // Waits
        task wait_cycles(int n);
            repeat (n) @(negedge pins.core_clk);
        endtask

        task wait_until(int c);
            while (!core_synced || cyc < c) begin
                @(negedge pins.core_clk);
            end
        endtask

        task wait_synced();
            while (!core_synced) begin
                @(negedge pins.core_clk);
            end
        endtask

        task host_wait(int id, int limit = 5000);
            int waited;
            waited = 0;
            while (!requests[id].done) begin
                @(negedge pins.mgmt_clk);
                waited++;
                if (waited == limit) begin
                    fail($sformatf("request %0d (%08h) got no response in %0d management cycles",
                                   id, requests[id].words[0], limit));
                    return;
                end
            end
        endtask

        // Wait until the scripts are empty and every verdict is back
        task drain(int extra = 8);
            bit busy;
            busy = 1;
            while (busy) begin
                @(negedge pins.core_clk);
                busy = 0;
                for (int p = 0; p < PIPES; p++) begin
                    if (enq_script[p].size() > 0 || deq_script[p].size() > 0 || enq_holding[p] || deq_holding[p]
                            || expected_verdicts[p].size() > 0) begin
                        busy = 1;
                    end
                end
            end
            wait_cycles(extra);
        endtask

        task stop_traffic();
            random_traffic = 0;
            drain();
        endtask

        // Packet building
        function bit [31:0] header(int opcode, int target, int count, int address);
            return {4'(opcode), 4'(target), 8'(count), 16'(address)};
        endfunction

        function int send_read(int target, int address, int count);
            bit [31:0] words [$];
            words.push_back(header(1, target, count, address));
            return host_send(words);
        endfunction

        task read_words(input int target, input int address, input int count, output mgmt_request r);
            int id;
            id = send_read(target, address, count);
            host_wait(id);
            r = requests[id];
            if (r.status != 0) begin
                fail($sformatf("read of target %0d address %04h: status %02h", target, address, r.status));
            end
        endtask

        function bit [31:0] model_register(int target, int address, output bit exact);
            if (target == 8) begin
                return model.read_register(address, exact);
            end
            return model.slices[target].read_register(address, exact);
        endfunction

        // Traffic has stopped and every verdict is back
        function bit traffic_quiet();
            if (random_traffic) begin
                return 0;
            end
            for (int p = 0; p < PIPES; p++) begin
                if (enq_script[p].size() > 0 || deq_script[p].size() > 0 || enq_holding[p] || deq_holding[p]
                        || expected_verdicts[p].size() > 0) begin
                    return 0;
                end
            end
            return 1;
        endfunction

        // Counters and occupancy that traffic moves while a read is under way
        function bit volatile_register(int target, int address);
            if (target == 8) begin
                return address >= 16'h28 && address < 16'h30;
            end
            return (address >= 2 && address <= 4) || (address >= 16'h10 && address < 16'h50 && (address - 16'h10) % 8 == 6);
        endfunction

        // Compare a response with the model, where the model knows the value
        function void compare_read(mgmt_request r);
            bit [31:0] expected;
            bit        exact;
            bit        quiet;
            if (r.status != 0 || r.dropped) begin
                return;
            end
            quiet = traffic_quiet();
            for (int i = 0; i < r.count; i++) begin
                expected = model_register(r.target, r.address + i, exact);
                if (!quiet && volatile_register(r.target, r.address + i)) begin
                    exact = 0;
                end
                if (r.target < 8 && r.sweep_events != model.slices[r.target].sweep_events
                        && (r.address + i == 5 || r.address + i == 7)) begin
                    exact = 0;
                end
                if (exact && r.data[i] !== expected) begin
                    fail($sformatf("target %0d address %04h: read %08h, expected %08h",
                                   r.target, r.address + i, r.data[i], expected));
                end
            end
        endfunction

        task check_registers(int target, int address, int count);
            mgmt_request r;
            read_words(target, address, count, r);
            compare_read(r);
        endtask

        // Mark what a write may change before it is known to be done
        function void guard_write(int target, int address, int count, bit busy);
            int first;
            int last;
            first = (target == 15) ? 0 : target;
            last  = (target == 15) ? 7 : target;
            for (int a = address; a < address + count; a++) begin
                if (target == 8) begin
                    if (a == 1 && busy) begin
                        foreach (model.slices[i]) begin
                            model.slices[i].lose_sweep_timing();
                        end
                    end
                    for (int c = 0; c < CLASSES; c++) begin
                        if (a == 16'h10 + c || a == 16'h18 + c || a == 16'h20 || a == 16'h21) begin
                            model.term_unsettled_until[c] = busy ? 32'h3FFFFFFF : cyc + 80;
                        end
                    end
                end else if (target < 8 || target == 15) begin
                    for (int s = first; s <= last; s++) begin
                        if (a == 1) begin
                            model.slices[s].seed_busy = busy;
                        end
                        if (a >= 16'h10 && a < 16'h50 && (a - 16'h10) % 8 < 6) begin
                            model.slices[s].class_busy[(a - 16'h10) / 8] = busy;
                        end
                    end
                end
            end
        endfunction

        function void apply_write(int target, int address, bit [31:0] values [$]);
            foreach (values[i]) begin
                if (target == 8) begin
                    model.write_register(address + i, values[i]);
                end else if (target == 15) begin
                    foreach (model.slices[s]) begin
                        model.slices[s].write_register(address + i, values[i]);
                    end
                end else if (target < 8) begin
                    model.slices[target].write_register(address + i, values[i]);
                end
            end
        endfunction

        // Hold class register writes until no sweep can run during them
        task wait_for_sweep_gap();
            bit busy;
            busy = 1;
            while (busy) begin
                busy = 0;
                foreach (model.slices[i]) begin
                    if (model.slices[i].sweep_exact && (model.slices[i].sweep_running
                            || model.period - cyc % model.period < CLASS_WRITE_LEAD)) begin
                        busy = 1;
                    end
                end
                if (busy) begin
                    @(negedge pins.core_clk);
                end
            end
        endtask

        task write_words(int target, int address, bit [31:0] values [$]);
            bit [31:0] words [$];
            int        id;

            if (target != 8 && address < 16'h50 && address + values.size() > 16'h10) begin
                wait_for_sweep_gap();
            end
            words.push_back(header(2, target, values.size(), address));
            foreach (values[i]) begin
                words.push_back(values[i]);
            end
            guard_write(target, address, values.size(), 1);
            id = host_send(words);
            host_wait(id);
            if (requests[id].status == 0) begin
                apply_write(target, address, values);
            end else begin
                fail($sformatf("write of target %0d address %04h: status %02h", target, address, requests[id].status));
            end
            guard_write(target, address, values.size(), 0);
        endtask

        task write_one(int target, int address, bit [31:0] value);
            bit [31:0] values [$];
            values.push_back(value);
            write_words(target, address, values);
        endtask

        // Class registers of one class in one packet
        task write_class(int target, int c, int alpha, int beta, int target_delay, int p_max, int mark_limit,
                                   int avg_shift);
            bit [31:0] values [$];
            values.push_back(alpha);
            values.push_back(beta);
            values.push_back(target_delay);
            values.push_back(p_max);
            values.push_back(mark_limit);
            values.push_back(avg_shift);
            write_words(target, 16'h10 + 8 * c, values);
        endtask

        // STATUS, where the sweep state does not change during the read
        task check_status(int slice);
            mgmt_request r;
            bit          running;
            running = model.slices[slice].sweep_running;
            read_words(slice, 16'h0000, 1, r);
            if (running == model.slices[slice].sweep_running && r.status == 0 && r.data[0] != {30'b0, running, 1'b1}) begin
                fail($sformatf("STATUS of slice %0d reads %08h, expected %08h", slice, r.data[0], {30'b0, running, 1'b1}));
            end
        endtask

        // Record read through word 0, or word 7 followed by words 1 to 6
        task read_record(input int slice, input int q, input bit clear, output bit [31:0] got [7]);
            int          first_cycle;
            int          id;
            int          id_rest;
            int          slot;
            mgmt_request r;
            mgmt_request rest;
            bit [31:0]   now [7];

            model.slices[slice].watch(q);
            first_cycle = cyc;
            if (clear) begin
                id      = send_read(slice, 16'h8000 + 8 * q + 7, 1);
                id_rest = send_read(slice, 16'h8000 + 8 * q + 1, 6);
            end else begin
                id = send_read(slice, 16'h8000 + 8 * q, 7);
            end
            host_wait(id);
            r = requests[id];
            if (clear) begin
                host_wait(id_rest);
                rest = requests[id_rest];
            end
            for (int w = 0; w < 7; w++) begin
                got[w] = 32'hDEADBEEF;
            end
            if (r.status != 0 || (clear && rest.status != 0)) begin
                fail($sformatf("record read of slice %0d queue %0d: status %02h", slice, q, r.status));
                model.slices[slice].unwatch(q);
                return;
            end
            got[0] = r.data[0];
            for (int w = 1; w < 7; w++) begin
                got[w] = clear ? rest.data[w - 1] : r.data[w];
            end
            if (!model.slices[slice].resolve_capture(q, clear, got, first_cycle, r.done_cycle, slot)) begin
                if (q < QUEUES) begin
                    model.slices[slice].record_words(q, cyc, now);
                end
                fail($sformatf("record of slice %0d queue %0d (cycles %0d to %0d) matches no snapshot: got %07h %05h %04h %07h %05h %04h %08h, model now %07h %05h %04h %07h %05h %04h %08h",
                               slice, q, first_cycle, r.done_cycle, got[0], got[1], got[2], got[3], got[4], got[5], got[6],
                               now[0], now[1], now[2], now[3], now[4], now[5], now[6]));
                model.slices[slice].unwatch(q);
            end
        endtask

        task check_record(int slice, int q, bit clear = 0);
            bit [31:0] got [7];
            read_record(slice, q, clear, got);
        endtask

        // Reset sequences
        task power_up();
            pins.core_rst_n = 0;
            pins.mgmt_rst_n = 0;
            #50;
            checks_armed = 1;
            #13.3;
            pins.mgmt_rst_n = 1;
            #7.55;
            pins.core_rst_n = 1;
            wait_synced();
        endtask

        // Pulse the core reset at a phase that is not tied to either clock
        task core_reset_pulse(real width_ns);
            #($urandom_range(3999) / 1000.0);
            note($sformatf("core reset asserted for %0.2f ns", width_ns));
            foreach (outstanding[i]) begin
                if (outstanding[i].sent) begin
                    outstanding[i].may_cut = 1;
                end
            end
            core_pin_reset  = 1;
            core_pin_cycles = 0;
            pins.core_rst_n      = 0;
            #(width_ns);
            pins.core_rst_n = 1;
            note("core reset released");
        endtask

        // Pulse the core reset, then wait for the slices to enter it and for the clear after it to end
        task core_reset_cleared(real width_ns);
            core_reset_pulse(width_ns);
            while (core_pin_reset) begin
                @(negedge pins.core_clk);
            end
            wait_synced();
        endtask

        task mgmt_reset_pulse(real width_ns);
            #($urandom_range(3999) / 1000.0);
            note($sformatf("management reset asserted for %0.2f ns", width_ns));
            pins.mgmt_rst_n = 0;
            host_flush_request = 1;
            #(width_ns);
            pins.mgmt_rst_n = 1;
            note("management reset released");
        endtask

        // Directed descriptors
        function bit [47:0] enq_descriptor(int q, int length, int ecn = 0);
            return {22'($urandom), 2'(ecn), 14'(length), 10'(q)};
        endfunction

        function bit [47:0] deq_descriptor(int q, int length, int stamp, bit epoch);
            return {3'($urandom), epoch, 20'(stamp), 14'(length), 10'(q)};
        endfunction

        function void push_enq(int p, bit [47:0] data, int not_before = 0);
            enq_script[p].push_back('{data, not_before});
        endfunction

        function void push_deq(int p, bit [47:0] data, int not_before = 0);
            deq_script[p].push_back('{data, not_before});
        endfunction

        // Dequeue in a given ready cycle with a given sojourn, in 16 ns units
        function void push_deq_sojourn(int p, int q, int length, int at, int sojourn);
            push_deq(p, deq_descriptor(q, length, (int'(stamp_of(at)) - sojourn) & 32'hFFFFF, model.epoch), at);
        endfunction

        function bit ready_cycle(int c);
            return c >= CLEAR_CYCLES && c % 10 != 9;
        endfunction

        function int first_ready(int c);
            while (!ready_cycle(c)) begin
                c++;
            end
            return c;
        endfunction

        // Seed every slice with its own value
        task seed_slices(int base);
            for (int s = 0; s < PIPES; s++) begin
                write_one(s, 1, 32'(base) ^ (32'h9E3779B9 * (s + 1)));
            end
        endtask

        // Fill each class with standing occupancy, so that pool terms stay steady
        task prefill(int first_queue, int packets, int length, bit [7:0] classes = 8'hFF);
            for (int p = 0; p < PIPES; p++) begin
                for (int c = 0; c < CLASSES; c++) begin
                    if (classes[c]) begin
                        for (int i = 0; i < packets; i++) begin
                            push_enq(p, enq_descriptor(first_queue + c, length));
                        end
                    end
                end
            end
            drain();
        endtask

        // Read every counter and class register of every slice, and the class sums
        task check_all_registers();
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0001, 7);
                check_registers(s, 16'h0010, 16);
                check_registers(s, 16'h0020, 16);
                check_registers(s, 16'h0030, 16);
                check_registers(s, 16'h0040, 16);
            end
            check_registers(8, 16'h0028, 8);
        endtask

        // Per-slice records of a list of queues
        task check_records(int queues [$], bit clear = 0);
            foreach (queues[i]) begin
                for (int s = 0; s < PIPES; s++) begin
                    check_record(s, queues[i], clear);
                end
            end
        endtask

        // Workload: every pipe at full rate with PI control active
        task test_workload();
            bit [31:0] got [7];
            int        enq_rate;
            int        deq_rate;
            int        window;
            int        round;
            real       start_ns;
            real       end_ns;

            note("configure seeds and PI gains");
            seed_slices(32'h5EED0000);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 4095 - 300 * c, 4095 >> (c % 3), 8 * c, (c == 7) ? 16'h0400 : 16'hFFFF,
                            (c % 4 == 0) ? 0 : (c % 4 == 1) ? 16'hFFFF : (c % 4 == 2) ? 16'h0C00 : 16'h1800,
                            (c == 0) ? 0 : (c == 7) ? 15 : c);
            end

            note("start full-rate traffic on all pipes");
            backlog        = 2000;
            random_traffic = 1;
            measure_start  = ((cyc / 10) + 2) * 10;
            wait_until(measure_start);
            start_ns = $realtime;

            // records under traffic, clear of the sweep
            round = 0;
            while (cyc < 7500) begin
                for (int s = 0; s < PIPES && cyc < 7500; s++) begin
                    check_record(s, hot_queue[s][round % 16], round % 2);
                end
                round++;
            end
            note($sformatf("%0d rounds of record reads before the sweep", round));

            wait_until(9000);
            check_status(3);

            wait_until(READS_RESUME);
            note("sweep over, record reads under traffic");
            round = 0;
            while (cyc < READS_STOP) begin
                for (int s = 0; s < PIPES && cyc < READS_STOP; s++) begin
                    check_record(s, hot_queue[s][round % 16], round % 2);
                end
                round++;
            end

            measure_end = ((cyc / 10) + 1) * 10;
            wait_until(measure_end);
            end_ns = $realtime;
            note("stop traffic");
            stop_traffic();

            note("counters, occupancy and class sums");
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0001, 7);
                for (int c = 0; c < CLASSES; c++) begin
                    check_registers(s, 16'h0016 + 8 * c, 1);
                end
                check_record(s, hot_queue[s][0]);
            end
            check_registers(8, 16'h0028, 8);

            window   = measure_end - measure_start;
            enq_rate = 1000000;
            deq_rate = 1000000;
            for (int p = 0; p < PIPES; p++) begin
                enq_rate = (measure_enq[p] * 1000 / window < enq_rate) ? measure_enq[p] * 1000 / window : enq_rate;
                deq_rate = (measure_deq[p] * 1000 / window < deq_rate) ? measure_deq[p] * 1000 / window : deq_rate;
            end
            note($sformatf("verdicts: %0d admitted, %0d marked, %0d dropped over %0d cycles",
                           code_count[0], code_count[1], code_count[2], window));
            if (code_count[1] == 0 || code_count[2] == 0) begin
                fail("workload produced no marks or no drops");
            end
            $display("FIGURE enq_per_kcycle %0d", enq_rate);
            $display("FIGURE deq_per_kcycle %0d", deq_rate);
            $display("FIGURE cycles %0d", window);
        $display("FIGURE traffic_start_ns %0d", longint'(start_ns));
        $display("FIGURE traffic_end_ns %0d", longint'(end_ns));
            if (enq_rate < 900 || deq_rate < 900) begin
                fail($sformatf("throughput %0d enqueues and %0d dequeues per 1,000 cycles, below 900", enq_rate, deq_rate));
            end
        endtask

        // Enqueue, then dequeue and enqueue, one queue per pipe at spacings of 1 to 5 cycles
        task collide_spacings(int offset);
            int start;
            int a;
            int b;

            note("enqueue and dequeue one queue at spacings of 1 to 5 cycles");
            b = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                a     = offset + 8 * p + 1 + p % 3;
                start = b;
                for (int spacing = 1; spacing <= 5; spacing++) begin
                    for (int i = 0; i < 12; i++) begin
                        push_enq(p, enq_descriptor(a, 64 + 16 * i, i % 4), start);
                        start = start + spacing;
                        if (start % 10 == 9) begin
                            start++;
                        end
                    end
                end
            end
            drain();
            b = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                a     = offset + 8 * p + 1 + p % 3;
                start = b;
                for (int spacing = 1; spacing <= 5; spacing++) begin
                    for (int i = 0; i < 6; i++) begin
                        push_deq_sojourn(p, a, 10 + i, start, 3 * i + spacing);
                        push_enq(p, enq_descriptor(a, 100 + i, 1), start);
                        start = start + spacing;
                        if (start % 10 == 9) begin
                            start++;
                        end
                    end
                end
            end
            drain();
        endtask

        // Same-queue collisions on the enqueue, dequeue and capture paths
        task test_collide();
            note("configure marks, averages and seeds");
            seed_slices(32'hC0111DE0);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 0, 0, 16'h80, 16'hFFFF, (c % 3 == 0) ? 16'hFFFF : (c % 3 == 1) ? 16'h4000 : 0,
                            (c == 0) ? 0 : (c == 1) ? 1 : (c == 2) ? 15 : c);
            end

            note("prefill every class and set steady pool terms");
            prefill(QUEUES - 8, 40, 16000);
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0010 + c, 100000);
                write_one(8, 16'h0018 + c, 16'h1000 + 16'h1E00 * c);
            end
            wait_cycles(120);

            collide_spacings(0);

            // random traffic on small queue sets, with captures of the busy queues
            for (int phase = 0; phase < 3; phase++) begin
                note($sformatf("random traffic on %0d queues per pipe, records read under traffic", phase + 1));
                for (int p = 0; p < PIPES; p++) begin
                    queue_set[p].delete();
                    for (int k = 0; k <= phase; k++) begin
                        queue_set[p].push_back(16 * k + p + 8 * (phase % 2));
                    end
                end
                length_limit   = 300;
                backlog        = 4;
                random_traffic = 1;
                for (int round = 0; round < 2; round++) begin
                    for (int s = 0; s < PIPES; s++) begin
                        check_record(s, queue_set[s][round % queue_set[s].size()], (s + round) % 2);
                    end
                end
                stop_traffic();
            end
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
            end

            note("quiet read of every touched record");
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, 8 * s + 1 + s % 3);
                for (int k = 0; k < 5; k++) begin
                    check_record(s, s + 8 * k);
                end
            end
            check_all_registers();
            note($sformatf("verdicts: %0d admitted, %0d marked, %0d dropped", code_count[0], code_count[1], code_count[2]));
            if (code_count[1] == 0 || code_count[2] == 0) begin
                fail("collision run produced no marks or no drops");
            end
        endtask

        // PI sweep timing, delay average and empty queues
        task test_sweep();
            int          at;
            int          slot;
            bit [31:0]   got [7];
            int          capture_queues [8] = '{9, 497, 25, 3, 2, 17, 33, 481};
            int          late_queues [2] = '{481, 497};
            int          waiting_queues [$];
            int          waiting_ids [$];
            mgmt_request r;

            note("configure classes 1 to 3");
            seed_slices(32'h5EE95EE9);
            write_class(15, 1, 4095, 0, 0, 16'hFFFF, 0, 0);
            write_class(15, 2, 256, 128, 100, 16'hFFFF, 0, 0);
            write_class(15, 3, 0, 0, 16'h80, 16'hFFFF, 0, 8);

            note("queue set-up: A, B, C, E, F1, F2");
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                // A (9): standing packets and an average of 5000
                for (int i = 0; i < 3; i++) begin
                    push_enq(p, enq_descriptor(9, 1000), at);
                end
                // B (17), F1 (33), F2 (41): drained with an average of 5000
                push_enq(p, enq_descriptor(17, 500), at);
                push_enq(p, enq_descriptor(33, 500), at);
                push_enq(p, enq_descriptor(41, 500), at);
                // C (2): one standing packet and an average of 1100
                push_enq(p, enq_descriptor(2, 700), at);
                push_enq(p, enq_descriptor(2, 700), at);
                // E (25): ten standing packets
                for (int i = 0; i < 10; i++) begin
                    push_enq(p, enq_descriptor(25, 200), at);
                end
                // G (481, 497): one standing packet and an average of 5000
                push_enq(p, enq_descriptor(481, 1000), at);
                push_enq(p, enq_descriptor(481, 1000), at);
                push_enq(p, enq_descriptor(497, 1000), at);
                push_enq(p, enq_descriptor(497, 1000), at);
            end
            drain();
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                push_deq_sojourn(p, 9, 1000, at, 5000);
                push_deq_sojourn(p, 17, 500, at + 1, 5000);
                push_deq_sojourn(p, 33, 500, at + 2, 5000);
                push_deq_sojourn(p, 41, 500, at + 3, 5000);
                push_deq_sojourn(p, 2, 700, at + 4, 1100);
                push_deq_sojourn(p, 481, 1000, at + 5, 5000);
                push_deq_sojourn(p, 497, 1000, at + 6, 5000);
            end
            drain();

            // D (3): the average converges exactly with a shift of 8
            note("queue D: 210 dequeues at sojourn 200, then 210 at sojourn 0, shift 8");
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 421; i++) begin
                    push_enq(p, enq_descriptor(3, 1));
                end
            end
            drain();
            at = ((cyc / 10) + 3) * 10;
            for (int i = 0; i < 420; i++) begin
                while (!ready_cycle(at)) begin
                    at++;
                end
                for (int p = 0; p < PIPES; p++) begin
                    push_deq_sojourn(p, 3, 1, at, (i < 210) ? 200 : 0);
                end
                at++;
                if (i == 209) begin
                    drain();
                    for (int s = 0; s < PIPES; s++) begin
                        if (model.slices[s].avg[3] != 200) begin
                            fail($sformatf("model: average of queue 3 is %0d after 210 samples of 200", model.slices[s].avg[3]));
                        end
                        check_record(s, 3);
                    end
                    at = ((cyc / 10) + 3) * 10;
                end
            end
            drain();
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, 3);
            end
            check_records('{9, 17, 2});
            if (cyc > 7600) begin
                fail("set-up ran past cycle 7600");
            end

            // sweep slots from the tick at 8000: queue q is served in cycle 8009 + 10 q
            note("back-to-back enqueues around the sweep slots of A, B and F1; dequeues around E");
            for (int p = 0; p < PIPES; p++) begin
                for (int c = 8099 - 20; c <= 8099 + 30; c++) begin
                    if (ready_cycle(c)) push_enq(p, enq_descriptor(9, 100, c % 4), c);
                end
                for (int c = 8179 - 10; c <= 8179 + 20; c++) begin
                    if (ready_cycle(c)) push_enq(p, enq_descriptor(17, 100), c);
                end
                push_deq_sojourn(p, 25, 200, 8256, 11);
                push_deq_sojourn(p, 25, 200, 8257, 12);
                push_deq_sojourn(p, 25, 200, 8258, 13);
                push_deq_sojourn(p, 25, 200, 8260, 14);
                push_deq_sojourn(p, 25, 200, 8261, 15);
                push_enq(p, enq_descriptor(33, 100), 8338);
                for (int c = 8339 + 8; c <= 8339 + 20; c++) begin
                    if (ready_cycle(c)) push_enq(p, enq_descriptor(33, 100), c);
                end
                push_enq(p, enq_descriptor(41, 100), 8420);
                for (int c = 8420 + 8; c <= 8419 + 20; c++) begin
                    if (ready_cycle(c)) push_enq(p, enq_descriptor(41, 100), c);
                end
            end
            // Slice 0 gets a record read waiting from slot 31 to the end, so queue q moves to slot q + q / 31.
            // Queues 481 and 497 tell this apart from a read after every 30 or 32 sweep slots.
            for (int p = 0; p < PIPES; p++) begin
                foreach (late_queues[k]) begin
                    slot = 8009 + 10 * late_queues[k] + ((p == 0) ? 10 * (late_queues[k] / 31) : 0);
                    for (int c = slot - 20; c <= slot + 30; c++) begin
                        if (ready_cycle(c)) push_enq(p, enq_descriptor(late_queues[k], 100), c);
                    end
                end
            end
            wait_until(8050);
            check_status(5);

            wait_until(8100);
            note("slice 0: twenty record reads queued, one always waiting through the sweep");
            model.slices[0].captures_waiting = 1;
            for (int i = 0; i < 20; i++) begin
                waiting_queues.push_back((i < 8) ? capture_queues[i] : 92 + i);
                model.slices[0].watch(waiting_queues[i]);
                waiting_ids.push_back(send_read(0, 16'h8000 + 8 * waiting_queues[i], 7));
            end

            foreach (waiting_ids[i]) begin
                host_wait(waiting_ids[i]);
                r = requests[waiting_ids[i]];
                for (int w = 0; w < 7; w++) begin
                    got[w] = r.data[w];
                end
                if (r.status != 0 || !model.slices[0].resolve_capture(waiting_queues[i], 0, got, 8100, r.done_cycle, slot)) begin
                    fail($sformatf("record read %0d of queue %0d during the sweep matches no snapshot", i, waiting_queues[i]));
                end
            end
            model.slices[0].captures_waiting = 0;
            note($sformatf("record reads done by cycle %0d, sweep count of slice 0 in the model %0d",
                           cyc, model.slices[0].sweep_count));
            drain();

            // C drains, so the next sweep must lower its p
            wait_until(13300);
            note("drain queue C before the second sweep");
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                push_deq_sojourn(p, 2, 700, at, 1100);
            end
            drain();

            note("after the first sweep: records and sweep counters");
            for (int s = 0; s < PIPES; s += 4) begin
                check_registers(s, 16'h0000, 8);
                check_record(s, 9);
                check_record(s, 17);
                check_record(s, 25);
                check_record(s, 33);
                check_record(s, 41);
            end
            wait_until(16100);
            note("after the second sweep reached queue C");
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, 2);
                model.slices[s].record_words(2, cyc, got);
                if (!model.slices[s].prob_unknown[2] && got[6] != {16'd0, 16'd900}) begin
                    fail($sformatf("model: word 6 of queue 2 is %08h after the second sweep, expected 00000384", got[6]));
                end
            end
            check_registers(1, 16'h0005, 3);
        endtask

        // Limits, saturation and range errors
        task test_limits();
            int at;
            int queues [$];
            mgmt_request r;
            bit [31:0] got [7];

            note("configure: marks at the term boundary, shift 0 for class 2");
            seed_slices(32'h11A115);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 0, 0, 16'h80, 16'hFFFF, (c == 6 || c == 4) ? 16'h5000 : 16'h8000, (c == 2) ? 0 : 4);
            end

            // steady pool: every class but 6 holds bytes, all above their limits
            note("prefill and set pool terms, class 5 saturates");
            prefill(QUEUES - 8, 20, 16000, 8'hBF);
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0010 + c, 1000);
            end
            write_one(8, 16'h0018 + 0, 16'h0100);
            write_one(8, 16'h0018 + 1, 16'h6000);
            write_one(8, 16'h0018 + 3, 16'hE000);
            write_one(8, 16'h0018 + 4, 16'h3001);
            write_one(8, 16'h0018 + 5, 16'hF000);
            write_one(8, 16'h0018 + 6, 16'h3000);
            write_one(8, 16'h0020, 5000);
            write_one(8, 16'h0021, 16'h2000);
            wait_cycles(120);
            check_registers(8, 16'h0010, 16);
            check_registers(8, 16'h0020, 2);
            check_registers(8, 16'h0028, 8);

            note("random traffic with range errors and stale dequeues");
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
                for (int c = 0; c < CLASSES; c++) begin
                    if (c != 6) begin
                        queue_set[p].push_back(c + 8 * p);
                    end
                end
                queue_set[p].push_back(QUEUES + 7 * p);
                queue_set[p].push_back(1023);
            end
            length_limit   = 1000;
            backlog        = 8;
            random_traffic = 1;
            wait_cycles(1500);
            stop_traffic();
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
            end
            check_all_registers();

            // class 6 has no bytes: an underflow, then the write-one-to-clear flag
            note("occupancy underflow and ERROR_FLAGS");
            for (int p = 0; p < PIPES; p++) begin
                push_deq(p, deq_descriptor(14, 100, 0, model.epoch));
            end
            drain(20);
            check_registers(0, 16'h0006, 1);
            check_registers(7, 16'h0016 + 8 * 6, 1);
            write_one(0, 16'h0006, 0);
            check_registers(0, 16'h0006, 1);
            write_one(0, 16'h0006, 1);
            check_registers(0, 16'h0006, 1);
            check_registers(1, 16'h0006, 1);

            // sojourn modulo 2^20 and saturation, with shift 0 the average is the sample
            note("sojourn saturation and wrap");
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 6; i++) begin
                    push_enq(p, enq_descriptor(10, 100));
                end
            end
            drain();
            for (int i = 0; i < 5; i++) begin
                at = ((cyc / 10) + 3) * 10;
                for (int p = 0; p < PIPES; p++) begin
                    case (i)
                        0: push_deq_sojourn(p, 10, 100, at, 5);
                        1: push_deq_sojourn(p, 10, 100, at, 32'h10005);
                        2: push_deq_sojourn(p, 10, 100, at, 32'hFFFFE);
                        3: push_deq_sojourn(p, 10, 100, at, 32'hFFFE);
                        default: push_deq_sojourn(p, 10, 100, at, 32'hFFFFF);
                    endcase
                end
                drain();
                check_record(i, 10);
            end

            // captures above QUEUES return zero and clear the holding register
            note("captures of queues at and above QUEUES");
            check_record(2, 10);
            read_words(2, 16'h8000 + 8 * (QUEUES + 88), 1, r);
            if (r.data[0] != 0) fail($sformatf("capture of queue %0d reads %08h", QUEUES + 88, r.data[0]));
            read_words(2, 16'h8000 + 8 * 10 + 1, 6, r);
            foreach (r.data[i]) begin
                if (r.data[i] != 0) fail($sformatf("holding word %0d after a capture of queue %0d reads %08h", i + 1, QUEUES + 88, r.data[i]));
            end
            check_record(3, 4095);
            check_record(4, QUEUES, 1);

            // record words cannot be written
            write_one(2, 16'h8000 + 8 * 10 + 3, 32'h1234);
            write_one(2, 16'h8000 + 8 * 10, 32'h1234);
            check_record(2, 10);

            // class 7 alone: admitted bytes wrap and occupancy saturates
            note("16,400 packets of 16,383 bytes to queue 7 on every pipe");
            write_one(8, 16'h0021, 0);
            write_one(8, 16'h0017, 32'h7FFFFFFF);
            wait_cycles(120);
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 16400; i++) begin
                    push_enq(p, enq_descriptor(7, 16383, 3));
                end
            end
            drain(20);
            check_record(0, 7);
            check_record(6, 7);
            check_registers(3, 16'h0016 + 8 * 7, 1);
            check_registers(8, 16'h0028 + 7, 1);
            for (int p = 0; p < PIPES; p++) begin
                push_deq(p, deq_descriptor(7, 16383, 0, model.epoch));
            end
            drain(20);
            check_registers(3, 16'h0016 + 8 * 7, 1);
            check_registers(3, 16'h0006, 1);

            // The dropped count saturates, and word 7 restarts it. At 768 queues LIMITS_DROPS stops short of
            // saturation, which takes 73,000 cycles, to keep the runs within their time. The saturating add
            // is the same RTL in both products.
`ifdef AQM_Q768
            note("600 drops to queue 13 (class 5, term 0xFFFF), short of saturation");
`else
            note("65,540 drops to queue 13 (class 5, term 0xFFFF)");
`endif
            write_one(8, 16'h0021, 16'h2000);
            wait_cycles(120);
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < LIMITS_DROPS; i++) begin
                    push_enq(p, enq_descriptor(13, 64));
                end
            end
            drain(20);
            check_record(0, 13, 1);
            check_record(0, 13);
            for (int i = 0; i < 40; i++) begin
                push_enq(0, enq_descriptor(13, 64));
            end
            drain(20);
            check_record(0, 13);
            check_all_registers();
        endtask

        // Configuration packets, registers and seeds
        task test_config();
            mgmt_request r;
            bit [31:0] words [$];
            bit [31:0] values [$];
            int        ids [$];
            int        id;

            note("defaults of the top and of every slice");
            check_registers(8, 16'h0000, 5);
            check_registers(8, 16'h0010, 16);
            check_registers(8, 16'h0020, 16);
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0001, 7);
                check_registers(s, 16'h0010, 16);
                check_registers(s, 16'h0040, 16);
                read_words(s, 16'h0000, 1, r);
                if (r.data[0] != 32'h1) fail($sformatf("STATUS of slice %0d reads %08h, expected 00000001", s, r.data[0]));
            end
            id = cyc;
            read_words(8, 16'h0002, 1, r);
            if (r.data[0] + 16 < id || r.data[0] > cyc + 64) begin
                fail($sformatf("TIME reads %08h, read between cycles %0d and %0d", r.data[0], id, cyc));
            end

`ifdef AQM_Q768
            // Stop the ticks while every class is still idle, so that the model keeps every p. The sweep of
            // 768 queues leaves too few idle cycles in the default period for this test's class writes.
            note("tick period 0xFFFFFF, so that class registers can be written at any time");
            write_one(8, 16'h0001, 32'hFFFFFF);
`endif

            note("random backpressure on responses from here on");
            out_ready_mode = 1;

            note("writes through each target and through target 15, read back with field widths");
            for (int s = 0; s < PIPES; s++) begin
                values.delete();
                for (int i = 0; i < 16; i++) begin
                    values.push_back($urandom);
                end
                write_words(s, 16'h0010 + 16 * (s % 4), values);
            end
            values.delete();
            for (int i = 0; i < 6; i++) begin
                values.push_back($urandom);
            end
            write_words(15, 16'h0010 + 8 * 7, values);
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0010, 16);
                check_registers(s, 16'h0020, 16);
                check_registers(s, 16'h0030, 16);
                check_registers(s, 16'h0040, 16);
            end
            values.delete();
            for (int i = 0; i < 16; i++) begin
                values.push_back($urandom);
            end
            write_words(8, 16'h0010, values);
            values.delete();
            values.push_back($urandom);
            values.push_back($urandom);
            write_words(8, 16'h0020, values);
            check_registers(8, 16'h0010, 16);
            check_registers(8, 16'h0020, 2);
            values.delete();
            for (int i = 0; i < 8; i++) begin
                values.push_back(32'h7FFFFFFF);
            end
            for (int i = 0; i < 8; i++) begin
                values.push_back(0);
            end
            write_words(8, 16'h0010, values);
            values.delete();
            values.push_back(32'h7FFFFFFF);
            values.push_back(0);
            write_words(8, 16'h0020, values);

            note("read-only and unlisted addresses");
            write_one(8, 16'h0000, 32'h12345678);
            write_one(8, 16'h0003, 32'h12345678);
            write_one(8, 16'h0028, 32'h12345678);
            write_one(3, 16'h0000, 32'hFFFFFFFF);
            write_one(3, 16'h0016, 32'h12345678);
            write_one(3, 16'h0017, 32'h12345678);
            write_one(3, 16'h0050, 32'h12345678);
            check_registers(8, 16'h0000, 1);
            check_registers(8, 16'h0003, 1);
            check_registers(8, 16'h0005, 11);
            check_registers(8, 16'h0022, 6);
            check_registers(8, 16'h0030, 16);
            check_registers(8, 16'h7FFF, 1);
            check_registers(3, 16'h0008, 8);
            check_registers(3, 16'h0016, 2);
            check_registers(3, 16'h0050, 16);
            check_registers(3, 16'h7FF0, 16);

            note("malformed packets");
            words.delete();
            words.push_back(header(0, 8, 1, 0));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(3, 2, 1, 4));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(15, 15, 16, 16'hFFFF));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(1, 15, 1, 0));
            ids.push_back(host_send(words));
            for (int t = 9; t <= 14; t++) begin
                words.delete();
                words.push_back(header(1, t, 1, 0));
                ids.push_back(host_send(words));
                // a write to a bad target still carries its data words, which look like headers
                words.delete();
                words.push_back(header(2, t, 3, 1));
                words.push_back(header(2, 8, 1, 16'h0021));
                words.push_back(32'h0000BEEF);
                words.push_back(header(1, 8, 1, 0));
                ids.push_back(host_send(words));
            end
            words.delete();
            words.push_back(header(1, 4, 0, 1));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(1, 4, 17, 1));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(2, 4, 0, 1));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(2, 4, 20, 1));
            for (int i = 0; i < 20; i++) begin
                words.push_back(header(2, 8, 1, 16'h0021));
            end
            ids.push_back(host_send(words));
            foreach (ids[i]) begin
                host_wait(ids[i]);
                if (!requests[ids[i]].malformed) fail("bench: request expected to be malformed");
            end
            model.malformed = model.malformed + ids.size();
            check_registers(8, 16'h0004, 1);
            check_registers(8, 16'h0021, 1);
            check_registers(4, 16'h0001, 1);
            write_one(8, 16'h0004, 32'h5A5A5A5A);
            check_registers(8, 16'h0004, 1);

            note("pipelined requests, sixteen words each way");
            ids.delete();
            for (int s = 0; s < PIPES; s++) begin
                ids.push_back(send_read(s, 16'h0010 + 16 * (s % 4), 16));
                ids.push_back(send_read(8, 16'h0000, 4));
            end
            foreach (ids[i]) begin
                host_wait(ids[i]);
                compare_read(requests[ids[i]]);
            end

            // distinct seeds, a zero seed loads 1, and steady pool terms make every draw count
            note("per-slice seeds under random traffic with a term of one half");
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 0, 0, 16'h80, 16'hFFFF, (c % 2) ? 16'hFFFF : 0, 4);
            end
            seed_slices(32'h0BADF00D);
            write_one(6, 16'h0001, 0);
            prefill(QUEUES - 8, 10, 16000);
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0010 + c, 0);
                write_one(8, 16'h0018 + c, 16'h8000);
            end
            write_one(8, 16'h0020, 32'h7FFFFFFF);
            write_one(8, 16'h0021, 0);
            wait_cycles(120);
            length_limit   = 2000;
            backlog        = 32;
            random_traffic = 1;
            wait_cycles(2500);
            stop_traffic();
            check_all_registers();
            note($sformatf("verdicts: %0d admitted, %0d marked, %0d dropped", code_count[0], code_count[1], code_count[2]));

            note("counter clears by any write");
            write_one(15, 16'h0002, 32'hFFFFFFFF);
            write_one(15, 16'h0003, 0);
            write_one(15, 16'h0004, 1);
            write_one(15, 16'h0005, 7);
            write_one(15, 16'h0007, 0);
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0001, 7);
            end

            note("tick period register");
            check_registers(8, 16'h0001, 1);
            write_one(8, 16'h0001, 32'hFF001234);
            check_registers(8, 16'h0001, 1);
            out_ready_mode = 0;
        endtask

        // Core reset alone, in mid-traffic and with management traffic cut
        task test_core_reset();
            bit [31:0] words [$];
            int        ids [$];
            int        first_new;
            int        cut_id;
            int        status_two;
            bit        seen_two;
            mgmt_request r;

            note("program registers, seeds and steady pool terms");
            seed_slices(32'h00C0DE00);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 100 + c, 200 + c, 300 + c, 16'h7FFF - c, 16'h4000, 5);
            end
            prefill(QUEUES - 8, 10, 16000);
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0010 + c, 1000);
                write_one(8, 16'h0018 + c, 16'h3000);
            end
            wait_cycles(120);

            note("traffic on all pipes; queue 500 holds packets that will outlive the reset");
        reserved_queue = 500;
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 4; i++) begin
                    push_enq(p, enq_descriptor(500, 300));
                end
            end
            drain();
            backlog        = 64;
            length_limit   = 1500;
            random_traffic = 1;
            wait_cycles(300);

            // hold responses, let the first one start, and queue more behind it
            note("responses held after three words, five requests queued, a write cut in mid-packet");
            out_stop_after = 3;
            ids.push_back(send_read(2, 16'h0010, 16));
            ids.push_back(send_read(8, 16'h0000, 1));
            ids.push_back(send_read(3, 16'h0010, 6));
            ids.push_back(send_read(8, 16'h0018, 8));
            ids.push_back(send_read(4, 16'h0001, 1));
            words.delete();
            words.push_back(header(2, 8, 8, 16'h0018));
            words.push_back(header(2, 8, 1, 16'h0021));
            words.push_back(32'h0000ABCD);
            words.push_back(header(2, 8, 1, 16'h0021));
            words.push_back(32'h0000ABCD);
            words.push_back(header(2, 8, 1, 16'h0021));
            words.push_back(32'h0000ABCD);
            words.push_back(header(2, 8, 1, 16'h0021));
            words.push_back(32'h0000ABCD);
            cut_id = host_send(words);
            tx_release = 0;
            for (int i = 4; i < 9; i++) begin
                tx_queue[tx_queue.size() - 9 + i].hold = 1;
            end
            while (tx_queue.size() > 5) begin
                @(negedge pins.mgmt_clk);
            end
            repeat (20) @(negedge pins.mgmt_clk);

            core_reset_pulse(23.3);
            tx_release = 1;
            first_new = next_id;
            ids.push_back(send_read(8, 16'h0000, 2));
            ids.push_back(send_read(5, 16'h0010, 8));
            wait_synced();
            note("release responses");
            out_stop_after = -1;
            host_wait(cut_id);
            foreach (ids[i]) begin
                host_wait(ids[i]);
            end

            // statuses in order: done ones first, then reset ones, then the new requests done
            status_two = 0;
            seen_two   = 0;
            ids.insert(5, cut_id);
            foreach (ids[i]) begin
                r = requests[ids[i]];
                note($sformatf("request %0d (%08h): status %02h, %0d data words", r.id, r.words[0], r.status, r.response_count));
                if (r.id >= first_new) begin
                    if (r.status != 0) fail($sformatf("request %0d sent after the reset has status %02h", r.id, r.status));
                    compare_read(r);
                end else if (r.status == 2) begin
                    seen_two = 1;
                    status_two++;
                end else if (seen_two) begin
                    fail($sformatf("request %0d completed after an earlier request was answered with status 02", r.id));
                end
            end
            if (requests[cut_id].status != 2) begin
                fail($sformatf("write cut by the core reset has status %02h", requests[cut_id].status));
            end
            if (requests[ids[0]].status != 2 || requests[ids[0]].response_count != 16) begin
                fail($sformatf("response cut after three words: status %02h, %0d data words",
                               requests[ids[0]].status, requests[ids[0]].response_count));
            end
            if (requests[ids[4]].status != 2) begin
                fail("the last request queued before the reset was not answered with status 02");
            end

            note("defaults after the core reset");
            check_registers(8, 16'h0001, 1);
            check_registers(8, 16'h0010, 16);
            check_registers(8, 16'h0020, 2);
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0001, 7);
                check_registers(s, 16'h0010, 16);
            end

            // with a steady term of one half every verdict depends on the LFSR, which must restart from seed 1
            note("LFSR from its default seed after the reset");
            random_traffic = 0;
            drain();
            prefill(QUEUES - 8, 4, 16000);
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0010 + c, 0);
                write_one(8, 16'h0018 + c, 16'h8000);
            end
            wait_cycles(120);
            random_traffic = 1;
            wait_cycles(600);
            random_traffic = 0;
            drain();
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0018 + c, 0);
            end
            wait_cycles(120);

            // packets of the old epoch are ignored when they leave
            note("dequeue the packets of queue 500 from the old epoch");
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 4; i++) begin
                    push_deq(p, deq_descriptor(500, 300, 0, !model.epoch));
                end
                push_enq(p, enq_descriptor(500, 120));
            end
            drain();
            for (int p = 0; p < PIPES; p++) begin
                push_deq(p, deq_descriptor(500, 120, last_verdict[p][21:2], last_verdict[p][22]));
                if (last_verdict[p][22] != model.epoch) fail("verdict epoch differs from the new epoch");
            end
            drain();
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, 500);
                if (model.slices[s].adm_bytes[500] != model.slices[s].dep_bytes[500]) begin
                    fail("model: queue 500 not empty after the epoch check");
                end
                check_registers(s, 16'h0004, 3);
                check_registers(s, 16'h0016 + 8 * 4, 1);
            end

            // the reset comes during the sweep of the tick at 8000, which it must abandon
            note("short core reset at a random phase in mid-traffic and mid-sweep, epoch returns to 0");
            random_traffic = 1;
            wait_until(8100);
            check_status(4);
            write_one(8, 16'h0001, 32'd9000);
            wait_until(8600);
            core_reset_pulse(3.2);
            wait_synced();
            wait_cycles(500);
            random_traffic = 0;
            drain();
            if (model.epoch != 0) fail("bench: epoch not back to 0");
            check_registers(8, 16'h0001, 1);
            for (int s = 0; s < PIPES; s++) begin
                check_status(s);
                check_registers(s, 16'h0002, 6);
            end
            check_records('{500, 501});
        endtask

        // Two core resets in quick succession, with descriptors held across both
        task test_double_reset();
            bit [47:0] older  [8][$];
            bit [47:0] middle [8][$];
            int        ids [$];
            int        at;
            int        gap;
            int        queue_old;
            int        queue_mid;
            int        queue_new;

            // Round 0 reads the stale count between the resets. Round 1 resets again as soon as the verdicts are back.
            for (int round = 0; round < 2; round++) begin
                queue_old = 200 + 8 * round;
                queue_mid = 300 + 8 * round;
                queue_new = 400 + 8 * round;

                // Start late, so that the held stamps lie ahead of the time after the resets and their sojourn wraps.
                if (round == 0) begin
                    wait_until(1000);
                end
                note($sformatf("round %0d, epoch %0d: six packets to queue %0d + pipe, verdicts kept",
                               round, model.epoch, queue_old));
                at = first_ready(cyc + 2);
                keep_verdicts = 1;
                for (int p = 0; p < PIPES; p++) begin
                    for (int i = 0; i < 6; i++) begin
                        push_enq(p, enq_descriptor(queue_old + p, 100 + 40 * i + p, i % 4), at);
                    end
                end
                drain();
                keep_verdicts = 0;
                for (int p = 0; p < PIPES; p++) begin
                    older[p] = kept[p];
                    kept[p].delete();
                    if (older[p].size() != 6) begin
                        fail($sformatf("test error: %0d verdicts kept on pipe %0d", older[p].size(), p));
                    end
                end
                check_record(3, queue_old + 3);

                // reset, dequeue three as stale, enqueue four
                core_reset_cleared(3.2);
                note($sformatf("epoch %0d: three held packets dequeued as stale, four new ones to queue %0d + pipe",
                               model.epoch, queue_mid));
                at = first_ready(cyc + 1);
                keep_verdicts = 1;
                for (int p = 0; p < PIPES; p++) begin
                    for (int i = 0; i < 3; i++) begin
                        push_deq(p, older[p].pop_front(), at);
                    end
                    for (int i = 0; i < 4; i++) begin
                        push_enq(p, enq_descriptor(queue_mid + p, 64 + 16 * i, 2), at);
                    end
                end
                drain(0);
                keep_verdicts = 0;
                for (int p = 0; p < PIPES; p++) begin
                    middle[p] = kept[p];
                    kept[p].delete();
                    if (model.slices[p].deq_stale != 3 || middle[p].size() != 4) begin
                        fail($sformatf("test error on pipe %0d: %0d stale dequeues and %0d verdicts kept between the resets",
                                       p, model.slices[p].deq_stale, middle[p].size()));
                    end
                end
                if (round == 0) begin
                    note("DEQ_STALE of every slice and two records between the resets");
                    ids.delete();
                    for (int s = 0; s < PIPES; s++) begin
                        ids.push_back(send_read(s, 16'h0002, 3));
                    end
                    foreach (ids[i]) begin
                        host_wait(ids[i]);
                        compare_read(requests[ids[i]]);
                    end
                    check_record(5, queue_old + 5);
                    check_record(5, queue_mid + 5);
                end

                // reset again
                gap = cyc - CLEAR_CYCLES;
                core_reset_cleared(3.2);
                note($sformatf("epoch %0d after the second reset, asserted %0d cycles after ready rose from the first",
                               model.epoch, gap));

                // Give the even pipes class bytes first, so that the aliased dequeues take real occupancy there
                // and underflow on the odd pipes.
                at = first_ready(cyc + 1);
                for (int p = 0; p < PIPES; p += 2) begin
                    for (int i = 0; i < 4; i++) begin
                        push_enq(p, enq_descriptor(queue_new + p, 1000), at);
                    end
                end
                drain();
                note("dequeue the packets from between the resets (stale) and those held across both (current again)");
                at = first_ready(cyc + 1);
                for (int p = 0; p < PIPES; p++) begin
                    while (middle[p].size() > 0) begin
                        push_deq(p, middle[p].pop_front(), at);
                    end
                    while (older[p].size() > 0) begin
                        push_deq(p, older[p].pop_front(), at);
                    end
                end
                drain(20);
                for (int p = 0; p < PIPES; p++) begin
                    if (model.slices[p].deq_stale != 4 || model.slices[p].dep_pkts[queue_old + p] != 3) begin
                        fail($sformatf("test error on pipe %0d: model has %0d stale dequeues and %0d departures of queue %0d",
                                       p, model.slices[p].deq_stale, model.slices[p].dep_pkts[queue_old + p], queue_old + p));
                    end
                end
                note($sformatf("model, slice 0: queue %0d departed %0d bytes with none admitted, average %0d, class 0 holds %0d bytes, slice 1 underflow %0d",
                               queue_old, model.slices[0].dep_bytes[queue_old], model.slices[0].avg[queue_old],
                               model.slices[0].occupancy[0], model.slices[1].underflow));

                note("counters, occupancy, class sums and records after the second reset");
                for (int s = 0; s < PIPES; s++) begin
                    check_registers(s, 16'h0001, 7);
                    check_registers(s, 16'h0016 + 8 * s, 1);
                end
                check_registers(8, 16'h0028, 8);
                for (int s = 0; s < PIPES; s++) begin
                    check_record(s, queue_old + s);
                end
                for (int s = 0; s < 2; s++) begin
                    check_record(s, queue_mid + s);
                    check_record(s, queue_new + s);
                end
            end
        endtask

        // Management reset alone
        task test_mgmt_reset();
            int          id;
            int          ids [$];
            bit [31:0]   words [$];
            mgmt_request r;

            note("program registers and steady pool terms");
            seed_slices(32'h3A3A3A3A);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 0, 0, 16'h40 + c, 16'hF000 + c, 16'h6000, 3);
            end
            prefill(QUEUES - 8, 10, 16000);
            for (int c = 0; c < CLASSES; c++) begin
                write_one(8, 16'h0010 + c, 1000);
                write_one(8, 16'h0018 + c, 16'h1800 * (c + 1));
            end
            wait_cycles(120);

            // back-to-back sweeps, so record reads wait for the slot after 31 sweep slots
            note("tick period 1000, so that the sweep always runs");
            write_one(8, 16'h0001, 1000);
            backlog        = 64;
            length_limit   = 1500;
            random_traffic = 1;
            wait_cycles(1500);

            note("record read waiting for a sweep slot when the management reset hits");
            // Capture queue 19 first, so that the read below waits for a whole group of 31 sweep slots
            check_record(2, 19);
            id = send_read(2, 16'h8000 + 8 * 20, 7);
            while (!requests[id].sent) begin
                @(negedge pins.mgmt_clk);
            end
            repeat (10) @(negedge pins.mgmt_clk);
            mgmt_reset_pulse(12.4);
            ids.push_back(send_read(2, 16'h0010, 6));
            ids.push_back(send_read(8, 16'h0000, 1));
            ids.push_back(send_read(2, 16'h0010, 16));
            foreach (ids[i]) begin
                host_wait(ids[i]);
                compare_read(requests[ids[i]]);
            end
            if (!requests[id].dropped) fail("bench: record read not dropped");
            check_record(2, 21);

            note("long management reset during a write packet and a held response");
            out_stop_after = 2;
            ids.delete();
            ids.push_back(send_read(3, 16'h0010, 16));
            words.delete();
            words.push_back(header(2, 8, 4, 16'h0018));
            for (int i = 0; i < 4; i++) begin
                words.push_back(32'h0000FFFF);
            end
            ids.push_back(host_send(words));
            tx_queue[tx_queue.size() - 2].hold = 1;
            tx_queue[tx_queue.size() - 1].hold = 1;
            tx_release = 0;
            while (tx_queue.size() > 2) begin
                @(negedge pins.mgmt_clk);
            end
            repeat (30) @(negedge pins.mgmt_clk);
            mgmt_reset_pulse(203.7);
            tx_release     = 0;
            out_stop_after = -1;
            wait_cycles(200);

            note("registers, records and traffic kept their state");
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0001, 1);
                check_registers(s, 16'h0010, 16);
            end
            check_registers(8, 16'h0010, 16);
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, hot_queue[s][0]);
            end

            note("short management reset at a random phase, then a record read in the first cycle");
            mgmt_reset_pulse(12.1);
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, hot_queue[s][1]);
            end
            stop_traffic();
            check_registers(8, 16'h0028, 8);
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0002, 3);
            end
        endtask

        // Accesses in the first cycle after each reset
        task test_first_access();
            int          ids [$];
            int          id;
            int          slot;
            bit [31:0]   got [7];
            mgmt_request r;

            note("traffic to queues 508 to 511, whose rows are cleared last");
            for (int p = 0; p < PIPES; p++) begin
                for (int q = 508; q < 512; q++) begin
                    for (int i = 0; i < 5; i++) begin
                        push_enq(p, enq_descriptor(q, 1000 + q));
                    end
                end
            end
            drain();
            check_records('{508, 511});

            note("core reset with record reads queued for its first cycle");
            fork
                core_reset_pulse(80.0);
            join_none
            #0.5;
            while (pins.core_rst_n) begin
                #0.5;
            end
            #32;
            // The enqueue accepted in cycle 128 must be in every capture, which cannot come before cycle 129.
            for (int q = 508; q < 512; q++) begin
                model.slices[q % 8].watch(q);
                ids.push_back(send_read(q % 8, 16'h8000 + 8 * q, 7));
            end
            for (int p = 0; p < PIPES; p++) begin
                push_enq(p, enq_descriptor(508, 64));
            end
            wait_synced();
            foreach (ids[i]) begin
                host_wait(ids[i]);
                r = requests[ids[i]];
                if (r.status != 0) begin
                    fail($sformatf("record read after the core reset: status %02h", r.status));
                end else begin
                    for (int w = 0; w < 7; w++) begin
                        got[w] = r.data[w];
                    end
                    if (!model.slices[r.target].resolve_capture(508 + i, 0, got, CLEAR_CYCLES, r.done_cycle, slot)) begin
                        fail($sformatf("record of queue %0d read in the first cycle after the core reset: %08h %08h %08h %08h %08h %08h %08h",
                                       508 + i, got[0], got[1], got[2], got[3], got[4], got[5], got[6]));
                    end else begin
                        note($sformatf("record of queue %0d captured in cycle %0d, admitted bytes %0d", 508 + i, slot, got[0]));
                    end
                end
            end
            drain();
            check_records('{508, 509});

            note("management reset with a read queued for its first cycle");
            fork
                mgmt_reset_pulse(40.0);
            join_none
            #0.5;
            while (pins.mgmt_rst_n) begin
                #0.5;
            end
            #24.5;
            id = send_read(8, 16'h0000, 4);
            host_wait(id);
            compare_read(requests[id]);
            check_record(1, 509);
        endtask

        // Cycles in which some sweep must end after a period is written: at 768 queues the longest tick
        // interval and a sweep after it, or one sweep of back-to-back sweeps
        function int sweep_window(int period);
`ifdef AQM_Q768
            return (period > 5000) ? 13500 : 8500;
`else
            return 12000;
`endif
        endfunction

        // Short tick periods must not starve record reads
        task test_short_period();
            int          start;
            int          first;
            int          periods [$];
            mgmt_request r;

            backlog        = 64;
            length_limit   = 1500;
            random_traffic = 1;
            periods.push_back(5120);
            periods.push_back(5);
            periods.push_back(0);
            foreach (periods[k]) begin
                note($sformatf("tick period %0d, record reads under traffic", periods[k]));
                write_one(8, 16'h0001, periods[k]);
                write_one(15, 16'h0005, 0);
                write_one(15, 16'h0007, 0);
                first = cyc;
                for (int round = 0; round < 3; round++) begin
                    for (int s = 0; s < PIPES; s++) begin
                        start = cyc;
                        check_record(s, hot_queue[s][round], round % 2);
                        if (cyc - start > 1200) begin
                            fail($sformatf("record read took %0d cycles with tick period %0d", cyc - start, periods[k]));
                        end
                    end
                end
                wait_until(first + sweep_window(periods[k]));
                read_words(0, 16'h0005, 3, r);
                note($sformatf("slice 0: %0d overruns, %0d sweeps", r.data[0], r.data[2]));
                if (r.data[2] == 0) fail("no sweep completed");
                if (periods[k] < 5000 && r.data[0] == 0) fail("no overrun counted with a short tick period");
                read_words(0, 16'h0000, 1, r);
            end
            stop_traffic();
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0002, 3);
                check_record(s, hot_queue[s][0]);
            end

            check_counter_isolation();
        endtask

        // Slice words 1 to 7, expected and last read
        bit [31:0] counters_expected [PIPES][8];
        bit [31:0] counters_now      [PIPES][8];

        // Read words 1 to 7 of every slice
        task read_counters();
            int          ids [$];
            mgmt_request r;
            for (int s = 0; s < PIPES; s++) begin
                ids.push_back(send_read(s, 16'h0001, 7));
            end
            foreach (ids[s]) begin
                host_wait(ids[s]);
                r = requests[ids[s]];
                for (int w = 1; w < 8; w++) begin
                    counters_now[s][w] = 32'hDEADBEEF;
                end
                if (r.status != 0 || r.data.size() != 7) begin
                    fail($sformatf("counter read of slice %0d: status %02h", s, r.status));
                    continue;
                end
                compare_read(r);
                for (int w = 1; w < 8; w++) begin
                    counters_now[s][w] = r.data[w - 1];
                end
            end
        endtask

        // Stop the ticks and wait for the last sweep to end
        task settle_sweeps(int burst);
            mgmt_request r;
            bit          busy;
            int          start;
            if (burst > 0) begin
                write_one(8, 16'h0001, 0);
                wait_cycles(burst);
            end
            write_one(8, 16'h0001, 32'hFFFFFF);
            start = cyc;
            busy  = 1;
            while (busy) begin
                busy = 0;
                for (int s = 0; s < PIPES; s++) begin
                    read_words(s, 16'h0000, 1, r);
                    if (r.status == 0 && r.data[0] != 32'h1) begin
                        busy = 1;
                    end
                end
                if (busy && cyc - start > 720 + 10 * SWEEP_SLOTS_MAX) begin
                    fail($sformatf("a slice still sweeps %0d cycles after the ticks stopped", cyc - start));
                    return;
                end
                if (busy) begin
                    wait_cycles(250);
                end
            end
            wait_cycles(20);
        endtask

        // Raise every event counter and the underflow flag, with counts that differ by pipe
        task make_counter_events();
            int packets;
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i <= p; i++) begin
                    push_enq(p, enq_descriptor(QUEUES + (37 * p + i) % (1024 - QUEUES), 64));
                end
                for (int i = 0; i < p + 2; i++) begin
                    push_deq(p, deq_descriptor(QUEUES + 5 * p + i, 64, 0, model.epoch));
                end
                for (int i = 0; i < p + 3; i++) begin
                    push_deq(p, deq_descriptor(8 * i + p, 64, 0, !model.epoch));
                end
            end
            drain();

            // dequeue more bytes of class p than pipe p holds
            for (int p = 0; p < PIPES; p++) begin
                packets = model.slices[p].occupancy[p] / 16383 + 1;
                for (int i = 0; i < packets; i++) begin
                    push_deq(p, deq_descriptor(400 + p, 16383, 0, model.epoch));
                end
            end
            drain();
            for (int p = 0; p < PIPES; p++) begin
                if (!model.slices[p].underflow) begin
                    fail($sformatf("test error: no occupancy underflow on pipe %0d", p));
                end
            end
        endtask

        // Take the counters as read, and require the named ones to be set
        task counters_baseline(bit [7:0] needed);
            read_counters();
            counters_expected = counters_now;
            for (int s = 0; s < PIPES; s++) begin
                for (int w = 2; w < 8; w++) begin
                    if (needed[w] && counters_now[s][w] == 0) begin
                        fail($sformatf("test error: slice %0d address %04h is 0 before the write checks", s, w));
                    end
                end
            end
        endtask

        // Write a packet, then check every slice's counters
        task check_counter_writes(int target, int address, bit [31:0] values [$]);
            int first;
            int last;
            int a;
            first = (target == 15) ? 0 : target;
            last  = (target == 15) ? PIPES - 1 : target;
            note($sformatf("write %0d word(s) to target %0d from address %04h, then read every slice's counters",
                           values.size(), target, address));
            write_words(target, address, values);
            for (int s = first; s <= last; s++) begin
                foreach (values[i]) begin
                    a = address + i;
                    case (a)
                        1:             counters_expected[s][1] = values[i];
                        2, 3, 4, 5, 7: counters_expected[s][a] = 0;
                        6:             if (values[i][0]) counters_expected[s][6] = 0;
                        default: ;
                    endcase
                end
            end
            read_counters();
            for (int s = 0; s < PIPES; s++) begin
                for (int w = 1; w < 8; w++) begin
                    if (counters_now[s][w] !== counters_expected[s][w]) begin
                        fail($sformatf("slice %0d address %04h reads %08h after a write of target %0d address %04h, expected %08h",
                                       s, w, counters_now[s][w], target, address, counters_expected[s][w]));
                    end
                end
            end
        endtask

        task check_counter_write(int target, int address, bit [31:0] value);
            bit [31:0] values [$];
            values.push_back(value);
            check_counter_writes(target, address, values);
        endtask

        // Check that each write clears only its own counter
        task check_counter_isolation();
            bit [31:0] values [$];
            bit [31:0] words [$];
            int        ids [$];

            note("malformed packets, then ticks stopped and counters set on every slice");
            words.push_back(header(0, 8, 1, 0));
            ids.push_back(host_send(words));
            words.delete();
            words.push_back(header(1, 12, 1, 16'h0004));
            ids.push_back(host_send(words));
            foreach (ids[i]) begin
                host_wait(ids[i]);
                if (!requests[ids[i]].malformed) fail("bench: request expected to be malformed");
            end
            model.malformed = model.malformed + ids.size();
            settle_sweeps(0);
            make_counter_events();
            counters_baseline(8'hFC);

            // write registers that own no counter
            check_counter_write(15, 16'h0000, 32'hFFFFFFFF);
            check_counter_write(15, 16'h0001, 32'h2468ACE1);
            values.delete();
            for (int i = 0; i < 6; i++) begin
                values.push_back(32'hFFFFFFFF);
            end
            check_counter_writes(15, 16'h000A, values);
            check_counter_writes(15, 16'h0052, values);
            check_counter_writes(15, 16'h8002, values);
            values.delete();
            values.push_back(model.slices[0].target[0]);
            values.push_back(model.slices[0].p_max[0]);
            values.push_back(model.slices[0].mark_limit[0]);
            values.push_back(model.slices[0].avg_shift[0]);
            values.push_back(32'hFFFFFFFF);
            values.push_back(32'hFFFFFFFF);
            check_counter_writes(15, 16'h0012, values);

            // Clear the counters one at a time, so that every counter sees the writes of those before it.
            // The reverse pass below covers the other order.
            note("counters cleared in address order, flags and overruns also through one slice");
            check_counter_write(15, 16'h0002, 32'hFFFFFFFF);
            check_counter_write(15, 16'h0003, 32'h00000000);
            check_counter_write(15, 16'h0004, 32'h00000001);
            check_counter_write(15, 16'h0006, 32'h00000000);
            check_counter_write(2, 16'h0006, 32'hFFFFFFFE);
            check_counter_write(2, 16'h0006, 32'h00000001);
            check_counter_write(15, 16'h0006, 32'h80000001);
            check_counter_write(15, 16'h0007, 32'h12345678);
            check_counter_write(5, 16'h0005, 32'h00000000);
            check_counter_write(15, 16'h0005, 32'hFFFFFFFF);

            // check MALFORMED through other writes
            note("MALFORMED through writes of other top addresses");
            check_registers(8, 16'h0004, 1);
            values.delete();
            values.push_back(32'hFFFFFFFF);
            values.push_back(32'hFFFFFFFF);
            write_words(8, 16'h0002, values);
            values.delete();
            for (int i = 0; i < 11; i++) begin
                values.push_back(32'hFFFFFFFF);
            end
            write_words(8, 16'h0005, values);
            check_registers(8, 16'h0000, 2);
            check_registers(8, 16'h0003, 2);
            write_one(8, 16'h0004, 32'h00000000);
            check_registers(8, 16'h0004, 1);

            // set the counters again and clear them in reverse order
            note("counters set again, then cleared in reverse order");
            settle_sweeps(300);
            make_counter_events();
            counters_baseline(8'hFC);
            check_counter_write(15, 16'h0005, 32'h00000001);
            check_counter_write(15, 16'h0007, 32'h00000000);
            check_counter_write(15, 16'h0006, 32'hFFFFFFFF);
            check_counter_write(15, 16'h0004, 32'hFFFFFFFF);
            check_counter_write(15, 16'h0003, 32'h5A5A5A5A);
            check_counter_write(15, 16'h0002, 32'h00000000);
        endtask

        // ECN verdicts around MARK_LIMIT and at the top of p_eff. A queue with a standing packet and an
        // average above TARGET is swept to p = P_MAX, and a class limit of 0 gives the class its CLASS_TERM.
        task test_ecn();
            bit [15:0] term       [8] = '{16'h0000, 16'h1000, 16'h0000, 16'h8000, 16'h0000, 16'h8000, 16'hC000, 16'h0001};
            bit [15:0] base_p     [8] = '{16'h4000, 16'h3000, 16'h8001, 16'h7FFE, 16'hFFFE, 16'h7FFF, 16'hC000, 16'hFFFF};
            bit [15:0] base_limit [8] = '{16'h4001, 16'h4000, 16'h8000, 16'hFFFF, 16'hFFFD, 16'hFFFF, 16'hFFFE, 16'h0000};
            int        p_max [8][8];
            int        p_eff;
            int        limit;
            int        at;
            bit [31:0] values [$];

            note("configure seeds and classes: ALPHA 4095, TARGET 0, shift 0, P_MAX and MARK_LIMIT per class");
            seed_slices(32'h0EC0EC00);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 4095, 0, 0, base_p[c], base_limit[c], 0);
                for (int s = 0; s < PIPES; s++) begin
                    p_max[s][c] = base_p[c];
                end
            end

            note("slices 4 to 7: random P_MAX and MARK_LIMIT next to each class's p_eff");
            for (int s = 4; s < PIPES; s++) begin
                for (int c = 0; c < CLASSES; c++) begin
                    p_max[s][c] = int'(base_p[c]) + $urandom_range(2) - 1;
                    p_max[s][c] = (p_max[s][c] < 0) ? 0 : (p_max[s][c] > 16'hFFFF) ? 16'hFFFF : p_max[s][c];
                    p_eff = p_max[s][c] + term[c];
                    p_eff = (p_eff > 16'hFFFF) ? 16'hFFFF : p_eff;
                    case ($urandom_range(3))
                        0:       limit = p_eff - 1;
                        1:       limit = p_eff;
                        2:       limit = p_eff + 1;
                        default: limit = $urandom_range(16'hFFFF);
                    endcase
                    limit = (limit < 0) ? 0 : (limit > 16'hFFFF) ? 16'hFFFF : limit;
                    values.delete();
                    values.push_back(p_max[s][c]);
                    values.push_back(limit);
                    write_words(s, 16'h0013 + 8 * c, values);
                end
            end

            note("queues 8 to 15: one standing packet and an average of 5000");
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                for (int c = 0; c < CLASSES; c++) begin
                    push_enq(p, enq_descriptor(8 + c, 100), at);
                    push_enq(p, enq_descriptor(8 + c, 100), at);
                end
            end
            drain();
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                for (int c = 0; c < CLASSES; c++) begin
                    push_deq_sojourn(p, 8 + c, 100, at, 5000);
                end
            end
            drain();

            note("pool terms: CLASS_LIMIT 0 and CLASS_TERM per class");
            values.delete();
            for (int c = 0; c < CLASSES; c++) begin
                values.push_back(0);
            end
            for (int c = 0; c < CLASSES; c++) begin
                values.push_back(term[c]);
            end
            write_words(8, 16'h0010, values);
            wait_cycles(120);
            check_registers(8, 16'h0010, 16);
            check_registers(8, 16'h0028, 8);
            if (cyc > 7400) begin
                fail("test error: set-up ran past cycle 7400, so the sweep at 8000 may miss it");
            end

            // queue 8 + c is swept in cycle 8089 + 10 c and its new p holds 8 cycles later
            wait_until(8200);
            for (int s = 0; s < PIPES; s++) begin
                for (int c = 0; c < CLASSES; c++) begin
                    if (model.slices[s].prob_at(8 + c, cyc) != p_max[s][c]) begin
                        fail($sformatf("test error: model p of slice %0d queue %0d is %04h after the sweep, expected %04h",
                                       s, 8 + c, model.slices[s].prob_at(8 + c, cyc), p_max[s][c]));
                    end
                end
            end

            note("directed: eight packets of each ECN value to each class on every pipe");
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 8; i++) begin
                    for (int c = 0; c < CLASSES; c++) begin
                        for (int e = 0; e < 4; e++) begin
                            push_enq(p, enq_descriptor(8 + c, 64 + 100 * e + i, e));
                        end
                    end
                end
            end
            drain();

            note("random traffic with random ECN values on queues 8 to 15");
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
                for (int c = 0; c < CLASSES; c++) begin
                    queue_set[p].push_back(8 + c);
                end
            end
            length_limit   = 1500;
            backlog        = 8;
            random_traffic = 1;
            wait_cycles(1000);
            stop_traffic();
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
            end
            if (report_ecn_cases() != 20) begin
                fail("test error: some case of ECN value and p_eff region got no congested packet");
            end

            // Each class is read on one slice of the table and on one of random limits.
            note("records and occupancy of two classes on every slice, word 7 on slices 4 to 7, and the class sums");
            for (int s = 0; s < PIPES; s++) begin
                for (int k = 0; k < 2; k++) begin
                    check_record(s, 8 + (s + 4 * k) % 8, s >= 4);
                    check_registers(s, 16'h0016 + 8 * ((s + 4 * k) % 8), 1);
                end
            end
            check_registers(8, 16'h0028, 8);
            note($sformatf("verdicts: %0d admitted, %0d marked, %0d dropped", code_count[0], code_count[1], code_count[2]));
        endtask

`ifdef AQM_Q768
        // Sweep slot of queue q after the tick at 8000. Slice 0 keeps a capture waiting, which takes every
        // 32nd slot.
        function int upper_slot(int p, int q);
            return 8009 + 10 * q + ((p == 0) ? 10 * (q / 31) : 0);
        endfunction

        // Queue q of pipe p and queue q + 512 share bank and row, one in each macro of the bank
        function int pair_queue(int p);
            return 136 + p;
        endfunction

        // Queues 512 to 767 and the numbers above them, the sweep of 768 queues, and a core reset
        task test_upper();
            int          at;
            int          start;
            int          slot;
            int          base;
            int          partner;
            int          distance;
            int          capture_cycle;
            bit [15:0]   p_max      [8] = '{16'hFFFF, 16'h8000, 16'h4000, 16'hC000, 16'hFFFF, 16'h2000, 16'h6000, 16'hFFFF};
            bit [15:0]   mark_limit [8] = '{16'h0000, 16'hFFFF, 16'h4000, 16'h6000, 16'h0000, 16'hFFFF, 16'h0000, 16'h8000};
            int          shift      [8] = '{0, 1, 15, 3, 4, 2, 8, 0};
            int          upper      [$];
            int          waiting_queues [$];
            int          waiting_ids [$];
            bit [31:0]   got [7];
            mgmt_request r;

            note("configure seeds and classes: ALPHA 4095, TARGET 0, P_MAX and MARK_LIMIT per class");
            seed_slices(32'h07680768);
            for (int c = 0; c < CLASSES; c++) begin
                write_class(15, c, 4095, 0, 0, p_max[c], mark_limit[c], shift[c]);
            end

            note("prefill queues 760 to 767, one for each class");
            prefill(QUEUES - 8, 10, 16000);

            // Queues from 768 alias queues 256 to 511 in bank and row when q[9] is left out
            note("queues 767 to 1023 back to back on both pipelines, with stale dequeues");
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                push_enq(p, enq_descriptor(767, 100 + p, 0), at);
                push_enq(p, enq_descriptor(768, 200, 1), at);
                push_enq(p, enq_descriptor(256, 300 + p, 2), at);
                push_enq(p, enq_descriptor(1023, 400, 3), at);
                push_enq(p, enq_descriptor(511, 500 + p, 0), at);
                push_enq(p, enq_descriptor(768 + $urandom_range(1, 254), 600, 1), at);
                push_enq(p, enq_descriptor(767, 700, 2), at);
                push_deq_sojourn(p, 767, 100, at, 40 + p);
                push_deq_sojourn(p, 768, 100, at, 5);
                push_deq_sojourn(p, 256, 100, at, 7);
                push_deq_sojourn(p, 1023, 100, at, 9);
                push_deq(p, deq_descriptor(1000, 100, 0, !model.epoch), at);
                push_deq(p, deq_descriptor(511, 64, 0, !model.epoch), at);
                push_deq_sojourn(p, 511, 100, at, 11);
            end
            drain();
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0002, 3);
            end

            note("captures at and above 768 return zero and clear the holding register");
            for (int s = 2; s < PIPES; s += 3) begin
                check_record(s, 767);
                read_words(s, 16'h8000 + 8 * 768, 1, r);
                if (r.data[0] != 0) fail($sformatf("capture of queue 768 on slice %0d reads %08h", s, r.data[0]));
                read_words(s, 16'h8000 + 8 * 767 + 1, 6, r);
                foreach (r.data[i]) begin
                    if (r.data[i] != 0) fail($sformatf("holding word %0d of slice %0d after a capture of queue 768 reads %08h",
                                                        i + 1, s, r.data[i]));
                end
                check_record(s, 1023, 1);
                check_record(s, 256);
                check_record(s, 511);
            end

            // Queues 512 to 515 reach the second macro of each record bank and both halves of the second
            // drop-probability macros, in their first rows, and 764 to 767 in their last used rows.
            note("second macros: queues 512 to 519 and 760 to 767, three packets and one departure each");
            for (int q = 512; q < 520; q++) begin
                upper.push_back(q);
            end
            for (int q = 760; q < 768; q++) begin
                upper.push_back(q);
            end
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 3; i++) begin
                    foreach (upper[k]) begin
                        push_enq(p, enq_descriptor(upper[k], 64 + upper[k] % 64 + 16 * i, i));
                    end
                end
            end
            drain();
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                foreach (upper[k]) begin
                    push_deq_sojourn(p, upper[k], 64 + upper[k] % 64, at, 100 + 13 * k + p);
                end
            end
            drain();
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, 512 + s, s % 2);
                check_record(s, 760 + s, (s + 1) % 2);
            end

            note("same-queue collisions on queues 577 to 640");
            collide_spacings(576);
            for (int s = 0; s < PIPES; s++) begin
                check_record(s, 576 + 8 * s + 1 + s % 3);
            end

            note("queues q and q + 512 at distances 1 to 4 in both orders, then alternating, on both pipelines");
            at = ((cyc / 10) + 3) * 10;
            for (int p = 0; p < PIPES; p++) begin
                base  = pair_queue(p);
                start = at;
                for (distance = 1; distance <= 4; distance++) begin
                    push_enq(p, enq_descriptor(base, 100 + distance, distance % 4), start);
                    push_enq(p, enq_descriptor(base + 512, 200 + distance, distance % 4), start + distance);
                    push_deq_sojourn(p, base + 512, 50, start, 20 + distance);
                    push_deq_sojourn(p, base, 60, start + distance, 30 + distance);
                    start += 10;
                end
                for (int i = 0; i < 6; i++) begin
                    push_enq(p, enq_descriptor(base + 512 * (i % 2), 70 + i, 1), start + i);
                    push_deq_sojourn(p, base + 512 * ((i + 1) % 2), 40, start + i, 10 + i);
                end
            end
            drain();
            if (cyc > 7500) begin
                fail("test error: set-up ran past cycle 7500, so the sweep at 8000 may miss it");
            end

            // Queue q comes just ahead of the sweep slot of q + 512, and q + 512 just behind that of q: pipe 0
            // at distances 1 to 3 with queues 136, 144 and 152, the other pipes at distance 1 + p % 3.
            note("collisions around the sweep slots of queues q and q + 512, and around the captures of slice 0");
            for (int p = 0; p < PIPES; p++) begin
                for (int k = 0; k < ((p == 0) ? 3 : 1); k++) begin
                    base     = pair_queue(p) + 8 * k;
                    distance = (p == 0) ? 1 + k : 1 + p % 3;
                    slot     = upper_slot(p, base);
                    push_enq(p, enq_descriptor(base + 512, 90, 2), slot + distance);
                    push_deq_sojourn(p, base + 512, 30, slot + distance, 25);
                    slot = upper_slot(p, base + 512);
                    push_enq(p, enq_descriptor(base, 80, 1), slot - distance);
                    push_deq_sojourn(p, base, 30, slot - distance, 15);
                end
            end

            // Slice 0 reads a record in every slot lent to a capture, with the partner queue updated just
            // ahead of and behind it. Reads 0 to 19 take pairs from queue 16 up, and reads 20 to 25 the
            // three pairs that met the sweep.
            for (int i = 0; i < 26; i++) begin
                if (i < 20) begin
                    waiting_queues.push_back(16 + 8 * (i / 2) + 512 * ((i + 1) % 2));
                end else begin
                    waiting_queues.push_back(pair_queue(0) + 8 * ((i - 20) % 3) + ((i < 23) ? 512 : 0));
                end
                partner = waiting_queues[i] ^ 512;
                if (i < 24) begin
                    capture_cycle = 8009 + 10 * (31 + 32 * i);
                    distance      = 1 + i % 3;
                    push_enq(0, enq_descriptor(partner, 120 + i, i % 4), capture_cycle - distance);
                    push_deq_sojourn(0, partner, 20, capture_cycle - distance, 5 + i);
                    push_enq(0, enq_descriptor(partner, 130 + i, i % 4), capture_cycle + distance);
                    push_deq_sojourn(0, partner, 20, capture_cycle + distance, 6 + i);
                end
            end

            // The last queue's new p holds from 8 cycles after its slot, before the next tick
            note("queue 767 enqueued around its sweep slot, 7,919 cycles after the tick on slice 0");
            for (int p = 0; p < PIPES; p++) begin
                slot = upper_slot(p, 767);
                for (int c = slot - 20; c <= slot + 30; c++) begin
                    if (ready_cycle(c)) push_enq(p, enq_descriptor(767, 64, c % 4), c);
                end
                enq_script[p].sort(item) with (item.not_before);
                deq_script[p].sort(item) with (item.not_before);
            end

            wait_until(8100);
            note("slice 0: 26 record reads queued, one always waiting through the sweep");
            model.slices[0].captures_waiting = 1;
            foreach (waiting_queues[i]) begin
                model.slices[0].watch(waiting_queues[i]);
                waiting_ids.push_back(send_read(0, 16'h8000 + 8 * waiting_queues[i], 7));
            end
            foreach (waiting_ids[i]) begin
                host_wait(waiting_ids[i]);
                r = requests[waiting_ids[i]];
                for (int w = 0; w < 7; w++) begin
                    got[w] = r.data[w];
                end
                capture_cycle = 8009 + 10 * (31 + 32 * i);
                if (r.status == 0 && i < 24 && !model.slices[0].snapshot_matches(waiting_queues[i], capture_cycle, got)) begin
                    fail($sformatf("record read %0d of queue %0d is not the record of the sweep slot in cycle %0d",
                                   i, waiting_queues[i], capture_cycle));
                end
                if (r.status != 0 || !model.slices[0].resolve_capture(waiting_queues[i], 0, got, 8100, r.done_cycle, slot)) begin
                    fail($sformatf("record read %0d of queue %0d during the sweep matches no snapshot", i, waiting_queues[i]));
                end
            end
            model.slices[0].captures_waiting = 0;
            drain();

            wait_until(16100);
            note("after the tick at 16000: no overrun and one sweep on every slice");
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0005, 3);
            end
            check_status(3);

            // Each such read waits for a slot lent to a capture, so three slices, one for each distance, suffice
            note("records of queue q + 512 on slices 1 to 3, during the second sweep");
            for (int s = 1; s < 4; s++) begin
                check_record(s, pair_queue(s) + 512, 1);
            end

            // Queues 8 to 23 were swept before the first capture of this sweep, so the model still knows their p
            note("traffic on queues 8 to 23 and above 768, and a core reset in mid-traffic");
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
                for (int q = 8; q < 24; q++) begin
                    queue_set[p].push_back(q);
                end
                queue_set[p].push_back(QUEUES + 17 * p + 1);
            end
            backlog        = 8;
            length_limit   = 1500;
            random_traffic = 1;
            wait_cycles(300);
            core_reset_cleared(3.2);

            note("traffic on queues 512 to 767 after the reset");
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
                queue_set[p].push_back(512 + p);
                queue_set[p].push_back(600 + 3 * p);
                queue_set[p].push_back(767);
                queue_set[p].push_back(pair_queue(p) + 512);
                queue_set[p].push_back(1000);
            end
            wait_cycles(400);
            stop_traffic();
            for (int p = 0; p < PIPES; p++) begin
                queue_set[p].delete();
            end

            note("counters, STATUS and records of queues 512 to 767 after the reset");
            for (int s = 0; s < PIPES; s++) begin
                check_registers(s, 16'h0002, 6);
                check_status(s);
                check_record(s, (s % 2) ? 767 : 512 + s, s % 4 == 1);
            end
            note($sformatf("verdicts: %0d admitted, %0d marked, %0d dropped", code_count[0], code_count[1], code_count[2]));
        endtask
`endif

        function new(virtual aqm_pins pins, real core_period, string test_name);
            this.pins        = pins;
            this.core_period = core_period;
            this.test_name   = test_name;
            model = new();
            for (int p = 0; p < PIPES; p++) begin
                for (int i = 0; i < 16; i++) begin
                    hot_queue[p][i] = $urandom_range(QUEUES - 17);
                end
            end
            pins.core_rst_n     = 0;
            pins.mgmt_rst_n     = 0;
            pins.enq_valid      = 0;
            pins.enq_data       = 0;
            pins.deq_valid      = 0;
            pins.deq_data       = 0;
            pins.mgmt_in_valid  = 0;
            pins.mgmt_in_data   = 0;
            pins.mgmt_out_ready = 0;
        endfunction

        // Run one test from power-up to its verdict
        task run();
            power_up();
            note("start");
            case (test_name)
                "workload":     test_workload();
                "collide":      test_collide();
                "sweep":        test_sweep();
                "limits":       test_limits();
                "config":       test_config();
                "core_reset":   test_core_reset();
                "double_reset": test_double_reset();
                "mgmt_reset":   test_mgmt_reset();
                "first_access": test_first_access();
                "short_period": test_short_period();
                "ecn":          test_ecn();
`ifdef AQM_Q768
                "upper":        test_upper();
`endif
                default:        fail($sformatf("unknown test %s", test_name));
            endcase
            drain();
            note("done");
            if (!finished) begin
                finish_run();
            end
        endtask
    endclass

endpackage

module aqm_tb;

    import aqm_model_pkg::*;
    import aqm_bench_pkg::*;

    aqm_pins pins ();

    real core_period = 1.0;

    // Core clock from the period plusarg
    initial begin
        pins.core_clk = 0;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 1.0;
        end
        forever begin
            #(core_period / 2.0);
            pins.core_clk = ~pins.core_clk;
        end
    end

    // Offset the management clock so that its edges never meet core edges
    initial begin
        pins.mgmt_clk = 0;
        #1.37;
        forever begin
            #2.0;
            pins.mgmt_clk = ~pins.mgmt_clk;
        end
    end

    // Device under test, scan held off
    logic        scan_en = 0;
    logic [35:0] scan_in = 0;
    wire  [35:0] scan_out;

`ifdef AQM_Q768
    aqm_top_q768 dut (
`else
    aqm_top dut (
`endif
        .core_clk       (pins.core_clk),
        .mgmt_clk       (pins.mgmt_clk),
        .core_rst_n     (pins.core_rst_n),
        .mgmt_rst_n     (pins.mgmt_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .p0_enq_valid   (pins.enq_valid[0]),
        .p0_enq_ready   (pins.enq_ready[0]),
        .p0_enq_data    (pins.enq_data[0]),
        .p0_vrd_valid   (pins.vrd_valid[0]),
        .p0_vrd_data    (pins.vrd_data[0]),
        .p0_deq_valid   (pins.deq_valid[0]),
        .p0_deq_ready   (pins.deq_ready[0]),
        .p0_deq_data    (pins.deq_data[0]),
        .p1_enq_valid   (pins.enq_valid[1]),
        .p1_enq_ready   (pins.enq_ready[1]),
        .p1_enq_data    (pins.enq_data[1]),
        .p1_vrd_valid   (pins.vrd_valid[1]),
        .p1_vrd_data    (pins.vrd_data[1]),
        .p1_deq_valid   (pins.deq_valid[1]),
        .p1_deq_ready   (pins.deq_ready[1]),
        .p1_deq_data    (pins.deq_data[1]),
        .p2_enq_valid   (pins.enq_valid[2]),
        .p2_enq_ready   (pins.enq_ready[2]),
        .p2_enq_data    (pins.enq_data[2]),
        .p2_vrd_valid   (pins.vrd_valid[2]),
        .p2_vrd_data    (pins.vrd_data[2]),
        .p2_deq_valid   (pins.deq_valid[2]),
        .p2_deq_ready   (pins.deq_ready[2]),
        .p2_deq_data    (pins.deq_data[2]),
        .p3_enq_valid   (pins.enq_valid[3]),
        .p3_enq_ready   (pins.enq_ready[3]),
        .p3_enq_data    (pins.enq_data[3]),
        .p3_vrd_valid   (pins.vrd_valid[3]),
        .p3_vrd_data    (pins.vrd_data[3]),
        .p3_deq_valid   (pins.deq_valid[3]),
        .p3_deq_ready   (pins.deq_ready[3]),
        .p3_deq_data    (pins.deq_data[3]),
        .p4_enq_valid   (pins.enq_valid[4]),
        .p4_enq_ready   (pins.enq_ready[4]),
        .p4_enq_data    (pins.enq_data[4]),
        .p4_vrd_valid   (pins.vrd_valid[4]),
        .p4_vrd_data    (pins.vrd_data[4]),
        .p4_deq_valid   (pins.deq_valid[4]),
        .p4_deq_ready   (pins.deq_ready[4]),
        .p4_deq_data    (pins.deq_data[4]),
        .p5_enq_valid   (pins.enq_valid[5]),
        .p5_enq_ready   (pins.enq_ready[5]),
        .p5_enq_data    (pins.enq_data[5]),
        .p5_vrd_valid   (pins.vrd_valid[5]),
        .p5_vrd_data    (pins.vrd_data[5]),
        .p5_deq_valid   (pins.deq_valid[5]),
        .p5_deq_ready   (pins.deq_ready[5]),
        .p5_deq_data    (pins.deq_data[5]),
        .p6_enq_valid   (pins.enq_valid[6]),
        .p6_enq_ready   (pins.enq_ready[6]),
        .p6_enq_data    (pins.enq_data[6]),
        .p6_vrd_valid   (pins.vrd_valid[6]),
        .p6_vrd_data    (pins.vrd_data[6]),
        .p6_deq_valid   (pins.deq_valid[6]),
        .p6_deq_ready   (pins.deq_ready[6]),
        .p6_deq_data    (pins.deq_data[6]),
        .p7_enq_valid   (pins.enq_valid[7]),
        .p7_enq_ready   (pins.enq_ready[7]),
        .p7_enq_data    (pins.enq_data[7]),
        .p7_vrd_valid   (pins.vrd_valid[7]),
        .p7_vrd_data    (pins.vrd_data[7]),
        .p7_deq_valid   (pins.deq_valid[7]),
        .p7_deq_ready   (pins.deq_ready[7]),
        .p7_deq_data    (pins.deq_data[7]),
        .mgmt_in_valid  (pins.mgmt_in_valid),
        .mgmt_in_ready  (pins.mgmt_in_ready),
        .mgmt_in_data   (pins.mgmt_in_data),
        .mgmt_out_valid (pins.mgmt_out_valid),
        .mgmt_out_ready (pins.mgmt_out_ready),
        .mgmt_out_data  (pins.mgmt_out_data)
    );

    // Bench
    aqm_bench bench;
    string    test_name = "workload";
    int       seed      = 1;
    int       limit_cycles;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        #0.01;
        $display("aqm_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
        bench = new(pins, core_period, test_name);
        bench.run();
    end

    always @(negedge pins.core_clk) begin
        if (bench != null && !bench.finished) begin
            bench.core_step();
        end
    end

    always @(negedge pins.mgmt_clk) begin
        if (bench != null && !bench.finished) begin
            bench.mgmt_step();
        end
    end

    // Watchdog
    initial begin
        #0.02;
        case (test_name)
            "limits": limit_cycles = 300000;
            "sweep":  limit_cycles = 40000;
            "short_period": limit_cycles = 100000;
            default:  limit_cycles = 60000;
        endcase
        #(limit_cycles * core_period + 2000.0);
        if (bench != null && !bench.finished) begin
            bench.fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
            bench.finish_run();
        end
    end

endmodule
