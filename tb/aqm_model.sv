// AQM reference model

`timescale 1ns/1ps

package aqm_model_pkg;

    // Queues a slice: the 768-queue derivative, or the released 512
`ifdef AQM_Q768
    localparam int QUEUES      = 768;
`else
    localparam int QUEUES      = 512;
`endif
    localparam int PIPES       = 8;
    localparam int CLASSES     = 8;
    localparam int SWEEP_DELAY = 8;
    localparam int CLEAR_CYCLES = 128;

    localparam bit [31:0] ID_VALUE       = 32'h41514D01;
    localparam int        PERIOD_DEFAULT = 8000;
    localparam int        OCC_MAX        = (1 << 28) - 1;

    // Longest sweep, with a capture in every slot after 31 sweep slots
    localparam int SWEEP_SLOTS_MAX = QUEUES + QUEUES / 32;

    // Field functions
    function automatic bit [19:0] stamp_of(int cycle);
        return 20'((cycle >> 4) & 32'hFFFFF);
    endfunction

    function automatic bit [31:0] lfsr_step16(bit [31:0] state);
        bit [31:0] s;
        bit f;
        s = state;
        for (int i = 0; i < 16; i++) begin
            f = s[31] ^ s[21] ^ s[1] ^ s[0];
            s = {s[30:0], f};
        end
        return s;
    endfunction

    // Code of a packet that meets congestion
    function automatic bit [1:0] congested_code(bit [1:0] ecn, int p_eff, bit [15:0] mark_limit);
        if (ecn[0]) begin
            return (p_eff < 16'hFFFF) ? 2'd1 : 2'd2;
        end
        if (ecn == 2'd2) begin
            return (p_eff <= mark_limit) ? 2'd1 : 2'd2;
        end
        return 2'd2;
    endfunction

    // Record snapshot taken in one sweep slot
    class record_snapshot;
        int        cycle;
        bit [31:0] words [7];
        int        drop_total;
    endclass

    // One slice
    class slice_model;
        int index;

        // records
        bit [27:0] adm_bytes  [QUEUES];
        bit [19:0] adm_pkts   [QUEUES];
        bit [15:0] drop_pkts  [QUEUES];
        bit [27:0] dep_bytes  [QUEUES];
        bit [19:0] dep_pkts   [QUEUES];
        bit [15:0] avg        [QUEUES];
        bit [15:0] prob       [QUEUES];
        bit [15:0] last_delay [QUEUES];
        bit [15:0] prob_next  [QUEUES];
        int        prob_cycle [QUEUES];
        int        drop_total [QUEUES];

        // fields that an unmodelled sweep may have changed
        bit        avg_unknown   [QUEUES];
        bit        delay_unknown [QUEUES];
        bit        prob_unknown  [QUEUES];

        // class registers
        bit [11:0] alpha      [CLASSES];
        bit [11:0] beta       [CLASSES];
        bit [15:0] target     [CLASSES];
        bit [15:0] p_max      [CLASSES];
        bit [15:0] mark_limit [CLASSES];
        bit [3:0]  avg_shift  [CLASSES];
        int        occupancy  [CLASSES];
        bit [15:0] pool_term  [CLASSES];

        // slice registers
        bit [31:0] seed;
        bit [31:0] lfsr;
        bit [31:0] enq_range_errors;
        bit [31:0] deq_range_errors;
        bit [31:0] deq_stale;
        bit [31:0] sweep_overruns;
        bit        underflow;
        bit [31:0] sweep_count;

        // overruns and sweep ends so far, to tell reads that straddle one
        int        sweep_events = 0;

        // sweep state
        bit sweep_exact;
        bit sweep_running;
        bit sweep_shifted;
        bit count_unknown;
        bit captures_waiting;
        bit last_capture;
        int slots_given;
        int sweep_queue;
        int sweep_after;

        // configuration in flight, set by the bench
        bit    seed_busy;
        bit    class_busy [CLASSES];
        string guard_message;

        // holding register
        bit [31:0] hold [7];

        // decision inputs of the last enqueue
        int        last_p_eff;
        bit [15:0] last_limit;
        bit        last_congested;

        // occupancy boundary bookkeeping
        int last_admit_cycle   [CLASSES];
        int last_depart_cycle  [CLASSES];
        bit boundary_ambiguous;

        // capture history of watched queues
        record_snapshot history [int][$];

        function new(int index);
            this.index = index;
            power_up();
        endfunction

        function void power_up();
            for (int q = 0; q < QUEUES; q++) begin
                adm_bytes[q]     = 0;
                adm_pkts[q]      = 0;
                drop_pkts[q]     = 0;
                dep_bytes[q]     = 0;
                dep_pkts[q]      = 0;
                avg[q]           = 0;
                prob[q]          = 0;
                last_delay[q]    = 0;
                prob_next[q]     = 0;
                prob_cycle[q]    = -1;
                drop_total[q]    = 0;
                avg_unknown[q]   = 0;
                delay_unknown[q] = 0;
                prob_unknown[q]  = 0;
            end
            for (int c = 0; c < CLASSES; c++) begin
                alpha[c]             = 0;
                beta[c]              = 0;
                target[c]            = 16'h0080;
                p_max[c]             = 16'hFFFF;
                mark_limit[c]        = 0;
                avg_shift[c]         = 4;
                occupancy[c]         = 0;
                pool_term[c]         = 0;
                last_admit_cycle[c]  = -1000;
                last_depart_cycle[c] = -1000;
                class_busy[c]        = 0;
            end
            seed_busy        = 0;
            guard_message    = "";
            seed             = 1;
            lfsr             = 1;
            enq_range_errors = 0;
            deq_range_errors = 0;
            deq_stale        = 0;
            sweep_overruns   = 0;
            underflow        = 0;
            sweep_count      = 0;
            sweep_exact      = 1;
            sweep_running    = 0;
            sweep_shifted    = 0;
            count_unknown    = 0;
            captures_waiting = 0;
            last_capture     = 0;
            slots_given      = 0;
            sweep_queue      = 0;
            sweep_after      = 0;
            boundary_ambiguous = 0;
            for (int w = 0; w < 7; w++) begin
                hold[w] = 0;
            end
            history.delete();
        endfunction

        // Drop probability seen by an enqueue accepted in this cycle
        function bit [15:0] prob_at(int q, int cycle);
            if (prob_cycle[q] >= 0 && cycle >= prob_cycle[q]) begin
                prob[q]       = prob_next[q];
                prob_cycle[q] = -1;
            end
            return prob[q];
        endfunction

        function void add_occupancy(int c, int length, int cycle);
            if (occupancy[c] + length > OCC_MAX) begin
                occupancy[c] = OCC_MAX;
                if (cycle - last_depart_cycle[c] < 8) begin
                    boundary_ambiguous = 1;
                end
            end else begin
                occupancy[c] = occupancy[c] + length;
            end
            last_admit_cycle[c] = cycle;
        endfunction

        function void remove_occupancy(int c, int length, int cycle);
            if (length > occupancy[c]) begin
                occupancy[c] = 0;
                underflow    = 1;
                if (cycle - last_admit_cycle[c] < 8) begin
                    boundary_ambiguous = 1;
                end
            end else begin
                occupancy[c] = occupancy[c] - length;
            end
            last_depart_cycle[c] = cycle;
        endfunction

        // Enqueue accepted in this cycle, returns the verdict word
        function bit [23:0] enqueue(int cycle, bit epoch, bit [47:0] data);
            int        q;
            int        c;
            int        length;
            bit [1:0]  ecn;
            bit [15:0] draw;
            int        p_eff;
            bit [1:0]  code;

            q      = data[9:0];
            c      = data[2:0];
            length = data[23:10];
            ecn    = data[25:24];

            lfsr = lfsr_step16(lfsr);
            draw = lfsr[15:0];

            if (seed_busy) begin
                guard_message = "enqueue while the LFSR seed is being written";
            end
            if (q < QUEUES && class_busy[c]) begin
                guard_message = $sformatf("enqueue to class %0d while its registers are being written", c);
            end
            if (q < QUEUES && prob_unknown[q]) begin
                guard_message = $sformatf("enqueue to queue %0d whose p the model cannot follow", q);
            end

            last_congested = 0;
            if (q >= QUEUES) begin
                code = 2;
                enq_range_errors++;
            end else begin
                p_eff = prob_at(q, cycle) + pool_term[c];
                if (p_eff > 16'hFFFF) begin
                    p_eff = 16'hFFFF;
                end
                last_p_eff     = p_eff;
                last_limit     = mark_limit[c];
                last_congested = (draw < p_eff);
                if (draw < p_eff) begin
                    code = congested_code(ecn, p_eff, mark_limit[c]);
                end else begin
                    code = 0;
                end
                if (code == 2) begin
                    if (drop_pkts[q] != 16'hFFFF) begin
                        drop_pkts[q]++;
                    end
                    drop_total[q]++;
                end else begin
                    adm_bytes[q] = adm_bytes[q] + 28'(length);
                    adm_pkts[q]  = adm_pkts[q] + 1;
                    add_occupancy(c, length, cycle);
                end
            end
            return {1'b0, epoch, stamp_of(cycle), code};
        endfunction

        // Dequeue accepted in this cycle
        function void dequeue(int cycle, bit epoch, bit [47:0] data);
            int q;
            int c;
            int length;
            int sojourn;
            int diff;
            int k;
            int step;

            q      = data[9:0];
            c      = data[2:0];
            length = data[23:10];

            // A dequeue out of range and of the old epoch counts in both counters
            if (q >= QUEUES || data[44] != epoch) begin
                if (q >= QUEUES) begin
                    deq_range_errors++;
                end
                if (data[44] != epoch) begin
                    deq_stale++;
                end
                return;
            end
            if (class_busy[c]) begin
                guard_message = $sformatf("dequeue of class %0d while its registers are being written", c);
            end

            sojourn = (int'(stamp_of(cycle)) - int'(data[43:24])) & 32'hFFFFF;
            if (sojourn > 16'hFFFF) begin
                sojourn = 16'hFFFF;
            end

            dep_bytes[q] = dep_bytes[q] + 28'(length);
            dep_pkts[q]  = dep_pkts[q] + 1;

            k    = avg_shift[c];
            diff = sojourn - int'(avg[q]);
            if (diff > 0) begin
                step = (diff + (1 << k) - 1) >>> k;
            end else if (diff < 0) begin
                step = -((-diff + (1 << k) - 1) >>> k);
            end else begin
                step = 0;
            end
            avg[q] = 16'(int'(avg[q]) + step);
            if (k == 0) begin
                avg_unknown[q] = 0;
            end

            remove_occupancy(c, length, cycle);

            if (adm_bytes[q] == dep_bytes[q] && avg[q] != 0 && (!sweep_exact || (sweep_shifted && q >= sweep_queue))) begin
                avg_unknown[q] = 1;
            end
        endfunction

        // PI tick seen in this cycle
        function void tick(int cycle);
            if (!sweep_exact) begin
                return;
            end
            if (sweep_running) begin
                sweep_overruns++;
                sweep_events++;
                if (sweep_shifted) begin
                    count_unknown = 1;
                end
            end else begin
                sweep_running = 1;
                sweep_queue   = 0;
                sweep_after   = cycle;
                slots_given   = 0;
                last_capture  = 0;
            end
        endfunction

        // Sweep slot of this cycle
        function void sweep_slot(int cycle);
            take_snapshots(cycle);
            if (!sweep_exact || !sweep_running || cycle <= sweep_after) begin
                return;
            end

            // With a record read always waiting, every 32nd sweep slot goes to the read
            if (captures_waiting && slots_given > 0 && slots_given % 31 == 0 && !last_capture) begin
                last_capture = 1;
                return;
            end
            last_capture = 0;
            slots_given++;

            if (!sweep_shifted) begin
                serve(sweep_queue, cycle);
            end
            sweep_queue++;
            if (sweep_queue == QUEUES) begin
                sweep_running = 0;
                sweep_shifted = 0;
                sweep_count++;
                sweep_events++;
            end
        endfunction

        function void serve(int q, int cycle);
            int c;
            int d;
            int delta;
            int p;

            c = q % CLASSES;
            d = 0;
            if (class_busy[c]) begin
                guard_message = $sformatf("sweep of class %0d while its registers are being written", c);
            end
            if (adm_bytes[q] == dep_bytes[q]) begin
                avg[q]         = 0;
                avg_unknown[q] = 0;
            end else begin
                d = avg[q];
            end
            if (prob_unknown[q] || (class_active(c) && (delay_unknown[q] || (d != 0 && avg_unknown[q])))) begin
                prob_unknown[q] = 1;
            end
            delay_unknown[q] = (adm_bytes[q] != dep_bytes[q]) && avg_unknown[q];

            p = prob_at(q, cycle);
            delta = (int'(alpha[c]) * (d - int'(target[c])) + int'(beta[c]) * (d - int'(last_delay[q]))) >>> 8;
            p = p + delta;
            if (p < 0) begin
                p = 0;
            end
            if (p > p_max[c]) begin
                p = p_max[c];
            end

            prob_next[q]  = 16'(p);
            prob_cycle[q] = cycle + SWEEP_DELAY;
            last_delay[q] = 16'(d);
        endfunction

        function bit class_active(int c);
            return alpha[c] != 0 || beta[c] != 0;
        endfunction

        function void forget_queue(int q);
            delay_unknown[q] = 1;
            if (class_active(q % CLASSES)) begin
                prob_unknown[q] = 1;
            end
            if (adm_bytes[q] == dep_bytes[q] && avg[q] != 0) begin
                avg_unknown[q] = 1;
            end
        endfunction

        // Stop modelling sweeps, after a write of the tick period
        function void lose_sweep_timing();
            if (!sweep_exact) begin
                return;
            end
            sweep_exact   = 0;
            sweep_running = 0;
            count_unknown = 1;
            for (int q = 0; q < QUEUES; q++) begin
                forget_queue(q);
            end
        endfunction

        // A record read waiting during a sweep moves the slots of the queues not yet served
        function void shift_sweep();
            if (!sweep_exact || !sweep_running || sweep_shifted) begin
                return;
            end
            sweep_shifted = 1;
            for (int q = sweep_queue; q < QUEUES; q++) begin
                forget_queue(q);
            end
        endfunction

        // Record words as a capture in this cycle would see them
        function void record_words(int q, int cycle, output bit [31:0] words [7]);
            bit [15:0] p;
            if (prob_cycle[q] >= 0 && cycle >= prob_cycle[q]) begin
                p = prob_next[q];
            end else begin
                p = prob[q];
            end
            words[0] = {4'b0, adm_bytes[q]};
            words[1] = {12'b0, adm_pkts[q]};
            words[2] = {16'b0, drop_pkts[q]};
            words[3] = {4'b0, dep_bytes[q]};
            words[4] = {12'b0, dep_pkts[q]};
            words[5] = {16'b0, avg[q]};
            words[6] = {last_delay[q], p};
        endfunction

        // Capture history
        function void watch(int q);
            if (q < QUEUES && !history.exists(q)) begin
                history[q] = {};
            end
        endfunction

        function void take_snapshots(int cycle);
            record_snapshot snap;
            foreach (history[q]) begin
                snap = new();
                snap.cycle = cycle;
                record_words(q, cycle, snap.words);
                snap.drop_total = drop_total[q];
                history[q].push_back(snap);
            end
        endfunction

        // Word mask for fields that the model still knows
        function bit [31:0] word_mask(int q, int w);
            bit [31:0] mask;
            mask = 32'hFFFFFFFF;
            if (q >= QUEUES) begin
                return mask;
            end
            if (w == 5 && avg_unknown[q]) begin
                mask = 0;
            end
            if (w == 6 && delay_unknown[q]) begin
                mask[31:16] = 0;
            end
            if (w == 6 && prob_unknown[q]) begin
                mask[15:0] = 0;
            end
            return mask;
        endfunction

        // Match a capture of queue q, taken in a sweep slot between the two cycles
        function bit resolve_capture(int q, bit clear_drops, bit [31:0] got [7], int first_cycle, int last_cycle,
                                     output int slot);
            record_snapshot snap;
            record_snapshot snapshots [$];
            bit match;
            slot = -1;
            if (q >= QUEUES) begin
                for (int w = 0; w < 7; w++) begin
                    hold[w] = 0;
                end
                for (int w = 0; w < 7; w++) begin
                    if (got[w] != 0) begin
                        return 0;
                    end
                end
                return 1;
            end
            if (!history.exists(q)) begin
                return 0;
            end
            snapshots = history[q];
            foreach (snapshots[i]) begin
                snap = snapshots[i];
                if (snap.cycle < first_cycle || snap.cycle > last_cycle) begin
                    continue;
                end
                match = 1;
                for (int w = 0; w < 7; w++) begin
                    if (((snap.words[w] ^ got[w]) & word_mask(q, w)) != 0) begin
                        match = 0;
                    end
                end
                if (match) begin
                    slot = snap.cycle;
                    for (int w = 0; w < 7; w++) begin
                        hold[w] = snap.words[w];
                    end
                    if (clear_drops) begin
                        drop_pkts[q] = 16'((drop_total[q] - snap.drop_total) > 16'hFFFF ? 16'hFFFF
                                                                                           : (drop_total[q] - snap.drop_total));
                    end
                    history.delete(q);
                    return 1;
                end
            end
            return 0;
        endfunction

        // A capture taken in the sweep slot of exactly this cycle
        function bit snapshot_matches(int q, int cycle, bit [31:0] got [7]);
            if (!history.exists(q)) begin
                return 0;
            end
            foreach (history[q][i]) begin
                if (history[q][i].cycle == cycle) begin
                    for (int w = 0; w < 7; w++) begin
                        if (((history[q][i].words[w] ^ got[w]) & word_mask(q, w)) != 0) begin
                            return 0;
                        end
                    end
                    return 1;
                end
            end
            return 0;
        endfunction

        function void unwatch(int q);
            if (history.exists(q)) begin
                history.delete(q);
            end
        endfunction

        // Register reads of the slice map, exact is cleared where timing decides the value
        function bit [31:0] read_register(int address, output bit exact);
            int c;
            int offset;
            exact = 1;
            if (address >= 16'h8000) begin
                exact = 0;
                return 0;
            end
            case (address)
                0: begin
                    exact = 0;
                    return {30'b0, sweep_running, 1'b1};
                end
                5, 7: begin
                    exact = !count_unknown;
                    return (address == 5) ? sweep_overruns : sweep_count;
                end
                1: begin
                    exact = (seed != 0);
                    return seed;
                end
                2: return enq_range_errors;
                3: return deq_range_errors;
                4: return deq_stale;
                6: return {31'b0, underflow};
                default: ;
            endcase
            if (address >= 16'h10 && address < 16'h50) begin
                c      = (address - 16'h10) / 8;
                offset = (address - 16'h10) % 8;
                case (offset)
                    0: return {20'b0, alpha[c]};
                    1: return {20'b0, beta[c]};
                    2: return {16'b0, target[c]};
                    3: return {16'b0, p_max[c]};
                    4: return {16'b0, mark_limit[c]};
                    5: return {28'b0, avg_shift[c]};
                    6: return {4'b0, 28'(occupancy[c])};
                    default: return 0;
                endcase
            end
            return 0;
        endfunction

        // Register writes, applied once the write is known to have been done
        function void write_register(int address, bit [31:0] value);
            int c;
            int offset;
            case (address)
                1: begin
                    seed = value;
                    lfsr = (value == 0) ? 32'd1 : value;
                end
                2: enq_range_errors = 0;
                3: deq_range_errors = 0;
                4: deq_stale        = 0;
                5: sweep_overruns   = 0;
                6: if (value[0]) underflow = 0;
                7: sweep_count      = 0;
                default: ;
            endcase
            if (address >= 16'h10 && address < 16'h50) begin
                c      = (address - 16'h10) / 8;
                offset = (address - 16'h10) % 8;
                case (offset)
                    0: alpha[c]      = value[11:0];
                    1: beta[c]       = value[11:0];
                    2: target[c]     = value[15:0];
                    3: p_max[c]      = value[15:0];
                    4: mark_limit[c] = value[15:0];
                    5: avg_shift[c]  = value[3:0];
                    default: ;
                endcase
            end
        endfunction
    endclass

    // Top registers, pool and epoch
    class top_model;
        slice_model slices [PIPES];

        bit        epoch;
        int        period;
        bit [31:0] malformed;
        bit [30:0] class_limit [CLASSES];
        bit [15:0] class_term  [CLASSES];
        bit [30:0] total_limit;
        bit [15:0] total_term;

        // pool term bookkeeping
        bit [15:0] term_now      [CLASSES];
        int        term_changed  [CLASSES];
        int        term_unsettled_until [CLASSES];

        function new();
            for (int i = 0; i < PIPES; i++) begin
                slices[i] = new(i);
            end
            epoch = 0;
            registers_default();
        endfunction

        function void registers_default();
            period       = PERIOD_DEFAULT;
            malformed    = 0;
            total_limit = 31'h7FFFFFFF;
            total_term  = 0;
            for (int c = 0; c < CLASSES; c++) begin
                class_limit[c]          = 31'h7FFFFFFF;
                class_term[c]           = 0;
                term_now[c]             = 0;
                term_changed[c]         = -1000;
                term_unsettled_until[c] = -1;
            end
        endfunction

        function void power_up();
            epoch = 0;
            registers_default();
            foreach (slices[i]) begin
                slices[i].power_up();
            end
        endfunction

        // Core reset alone: defaults everywhere and a new epoch
        function void core_reset();
            int m;
            m = malformed;
            epoch = !epoch;
            registers_default();
            malformed = m;
            foreach (slices[i]) begin
                slices[i].power_up();
            end
        endfunction

        function longint class_sum(int c);
            longint sum;
            sum = 0;
            foreach (slices[i]) begin
                sum += slices[i].occupancy[c];
            end
            return sum;
        endfunction

        function bit [15:0] compute_term(longint sum, longint total, int c);
            int term;
            term = 0;
            if (sum > class_limit[c]) begin
                term += class_term[c];
            end
            if (total > total_limit) begin
                term += total_term;
            end
            return (term > 16'hFFFF) ? 16'hFFFF : 16'(term);
        endfunction

        // Track the pool term each cycle and hand it to the slices. The class sums are taken once a cycle,
        // since this runs in every cycle of every run.
        function void update_pool(int cycle);
            bit [15:0] term;
            longint    sums [CLASSES];
            longint    total;
            total = 0;
            for (int c = 0; c < CLASSES; c++) begin
                sums[c] = class_sum(c);
                total  += sums[c];
            end
            for (int c = 0; c < CLASSES; c++) begin
                term = compute_term(sums[c], total, c);
                if (term != term_now[c]) begin
                    term_now[c]     = term;
                    term_changed[c] = cycle;
                end
                foreach (slices[i]) begin
                    slices[i].pool_term[c] = term_now[c];
                end
            end
        endfunction

        // An enqueue of this class may not know its pool term
        function bit term_unsteady(int c, int cycle);
            return (cycle - term_changed[c] < 80) || (cycle <= term_unsettled_until[c]);
        endfunction

        function bit [31:0] read_register(int address, output bit exact);
            exact = 1;
            case (address)
                16'h0000: return ID_VALUE;
                16'h0001: return 32'(period);
                16'h0002: begin
                    exact = 0;
                    return 0;
                end
                16'h0003: return QUEUES;
                16'h0004: return malformed;
                16'h0020: return {1'b0, total_limit};
                16'h0021: return {16'b0, total_term};
                default: ;
            endcase
            if (address >= 16'h10 && address < 16'h18) begin
                return {1'b0, class_limit[address - 16'h10]};
            end
            if (address >= 16'h18 && address < 16'h20) begin
                return {16'b0, class_term[address - 16'h18]};
            end
            if (address >= 16'h28 && address < 16'h30) begin
                return 32'(class_sum(address - 16'h28));
            end
            return 0;
        endfunction

        function void write_register(int address, bit [31:0] value);
            case (address)
                16'h0001: period = value[23:0];
                16'h0004: malformed = 0;
                16'h0020: total_limit = value[30:0];
                16'h0021: total_term = value[15:0];
                default: ;
            endcase
            if (address >= 16'h10 && address < 16'h18) begin
                class_limit[address - 16'h10] = value[30:0];
            end
            if (address >= 16'h18 && address < 16'h20) begin
                class_term[address - 16'h18] = value[15:0];
            end
        endfunction
    endclass

    // Configuration request and its response as seen by the host
    class mgmt_request;
        int        id;
        bit [31:0] words [$];
        bit [3:0]  opcode;
        bit [3:0]  target;
        int        count;
        bit [15:0] address;
        bit        malformed;
        bit        good_read;
        bit        may_cut;
        bit        sent;
        bit        done;
        bit        dropped;
        int        sent_cycle;
        int        done_cycle;
        int        response_count;
        int        sweep_events;
        bit [7:0]  status;
        bit [31:0] data [$];

        function new(int id, bit [31:0] words [$]);
            this.id      = id;
            this.words   = words;
            opcode       = words[0][31:28];
            target       = words[0][27:24];
            count        = words[0][23:16];
            address      = words[0][15:0];
            malformed    = (opcode != 1 && opcode != 2) || (target >= 9 && target <= 14)
                           || (opcode == 1 && target == 15) || count < 1 || count > 16;
            good_read    = !malformed && opcode == 1;
            may_cut      = 0;
            sent         = 0;
            done         = 0;
            dropped      = 0;
            sent_cycle   = 0;
            done_cycle   = 0;
            response_count = 0;
            status       = 8'hFF;
        endfunction
    endclass

endpackage
