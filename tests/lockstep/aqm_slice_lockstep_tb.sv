// Slice lockstep testbench

`timescale 1ns/1ps

// The slice under test, by default the released one
`ifndef SLICE_UNDER_TEST
`define SLICE_UNDER_TEST aqm_slice
`endif

// Both slices take QUEUES, the derivative's by its own default and the reference by override
module aqm_slice_lockstep_tb #(
    parameter int QUEUES = 512
);

    // Queue numbers are 10 bits wide, so those from QUEUES to 1023 are out of range
    localparam int QUEUE_SPACE = 1024;
    localparam int CLEAR_CYCLES = 128;
    localparam int CFG_LIMIT = 4000;

    // The top sends the next access to a slice 5 cycles after the last byte of its response at the earliest
    localparam int CFG_GAP = 5;

    localparam int ENQ = 0;
    localparam int DEQ = 1;

    // class register words
    localparam int ALPHA = 0;
    localparam int BETA = 1;
    localparam int TARGET = 2;
    localparam int P_MAX = 3;
    localparam int MARK_LIMIT = 4;
    localparam int AVG_SHIFT = 5;
    localparam int OCCUPANCY = 6;

    // tick modes
    localparam int TICK_CHASE = 0;
    localparam int TICK_PERIODIC = 1;
    localparam int TICK_RANDOM = 2;
    localparam int TICK_NONE = 3;

    int unsigned seed = 1;
    int          run_cycles = 200000;
    real         period_ns = 0.909;

    // Clock
    logic core_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    // Shared inputs, scan held off
    logic        core_rst_n = 1'b0;
    logic        enq_valid = 1'b0;
    logic [47:0] enq_data = '0;
    logic        deq_valid = 1'b0;
    logic [47:0] deq_data = '0;
    logic        cfg_req_valid = 1'b0;
    logic        cfg_req_write = 1'b0;
    logic [15:0] cfg_req_addr = '0;
    logic [31:0] cfg_req_wdata = '0;
    logic [2:0]  pool_term_class = '0;
    logic [15:0] pool_term_value = '0;
    logic [23:0] tb_time = '0;
    logic        tb_tick = 1'b0;
    logic        tb_epoch = 1'b0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = '0;

    // Outputs of the slice under test and of the reference
    wire        cur_enq_ready, ref_enq_ready;
    wire        cur_deq_ready, ref_deq_ready;
    wire        cur_vrd_valid, ref_vrd_valid;
    wire [23:0] cur_vrd_data, ref_vrd_data;
    wire        cur_cfg_rsp_valid, ref_cfg_rsp_valid;
    wire [7:0]  cur_cfg_rsp_data, ref_cfg_rsp_data;
    wire [27:0] cur_pool_occ_bytes, ref_pool_occ_bytes;
    wire [3:0]  cur_scan_out, ref_scan_out;

    `SLICE_UNDER_TEST u_dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .enq_valid       (enq_valid),
        .enq_ready       (cur_enq_ready),
        .enq_data        (enq_data),
        .vrd_valid       (cur_vrd_valid),
        .vrd_data        (cur_vrd_data),
        .deq_valid       (deq_valid),
        .deq_ready       (cur_deq_ready),
        .deq_data        (deq_data),
        .cfg_req_valid   (cfg_req_valid),
        .cfg_req_write   (cfg_req_write),
        .cfg_req_addr    (cfg_req_addr),
        .cfg_req_wdata   (cfg_req_wdata),
        .cfg_rsp_valid   (cur_cfg_rsp_valid),
        .cfg_rsp_data    (cur_cfg_rsp_data),
        .pool_occ_bytes  (cur_pool_occ_bytes),
        .pool_term_class (pool_term_class),
        .pool_term_value (pool_term_value),
        .tb_time         (tb_time),
        .tb_tick         (tb_tick),
        .tb_epoch        (tb_epoch),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (cur_scan_out)
    );

    ref_aqm_slice #(
        .QUEUES (QUEUES)
    ) u_ref (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .enq_valid       (enq_valid),
        .enq_ready       (ref_enq_ready),
        .enq_data        (enq_data),
        .vrd_valid       (ref_vrd_valid),
        .vrd_data        (ref_vrd_data),
        .deq_valid       (deq_valid),
        .deq_ready       (ref_deq_ready),
        .deq_data        (deq_data),
        .cfg_req_valid   (cfg_req_valid),
        .cfg_req_write   (cfg_req_write),
        .cfg_req_addr    (cfg_req_addr),
        .cfg_req_wdata   (cfg_req_wdata),
        .cfg_rsp_valid   (ref_cfg_rsp_valid),
        .cfg_rsp_data    (ref_cfg_rsp_data),
        .pool_occ_bytes  (ref_pool_occ_bytes),
        .pool_term_class (pool_term_class),
        .pool_term_value (pool_term_value),
        .tb_time         (tb_time),
        .tb_tick         (tb_tick),
        .tb_epoch        (tb_epoch),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (ref_scan_out)
    );

    // The reference's sweep state steers the stimulus and counts its coverage. Only the reference is
    // looked into, so the slice under test may be built in any way.
    wire       ref_rst           = u_ref.rst;
    wire       ref_running       = u_ref.u_sweep.running;
    wire [9:0] ref_sweep_queue   = u_ref.u_sweep.sweep_queue;
    wire       ref_issue         = u_ref.u_sweep.issue;
    wire [9:0] ref_issue_queue   = u_ref.u_sweep.issue_queue;
    wire       ref_take_capture  = u_ref.u_sweep.take_capture;
    wire       ref_sweep_done    = u_ref.u_sweep.sweep_done;
    wire       ref_capture_wait  = u_ref.u_sweep.capture_pending;
    wire [9:0] ref_capture_queue = u_ref.u_sweep.capture_queue;
    wire [9:0] ref_slot_queue    = u_ref.u_sweep.slot_queue;
    wire       ref_slot_sweep    = u_ref.u_sweep.slot_sweep;
    wire       ref_sweep_s4      = u_ref.u_pi.sweep_s4;
    wire       ref_stage5        = u_ref.u_pi.stage5;
    wire       ref_stage6        = u_ref.u_pi.stage6;
    wire       ref_stage7        = u_ref.u_pi.stage7;
    wire       ref_stage8        = u_ref.u_pi.stage8;

    // verdict and dequeue merge stages, for coverage only
    wire        ref_e3_desc     = u_ref.u_enq.e3_desc;
    wire        ref_e3_in_range = u_ref.u_enq.e3_in_range;
    wire [15:0] ref_e3_p        = u_ref.u_enq.probability;
    wire        ref_d4_write    = u_ref.u_deq.d4_write;
    wire [63:0] ref_d4_operand  = u_ref.u_deq.u_merge.operand;
`ifdef REFERENCE_RETIMED
    // Release 2.0's retimed verdict keeps no draw at E3, and its merge no flag for the result three ahead,
    // so register both from the stage before
    logic [15:0] ref_e3_draw;
    logic        ref_d4_oldest;
    always @(posedge core_clk) begin
        ref_e3_draw   <= u_ref.u_enq.e2_draw;
        ref_d4_oldest <= !u_ref.u_deq.u_merge.match_newest && !u_ref.u_deq.u_merge.match_older
                         && u_ref.u_deq.u_merge.match_oldest;
    end
`else
    wire [15:0] ref_e3_draw     = u_ref.u_enq.e3_draw;
    wire        ref_d4_oldest   = u_ref.u_deq.u_merge.use_oldest;
`endif

    // ---------------------------------------------------------------- random numbers

    // Draw from a generator of our own, so that every simulator drives the same stimulus for a seed
    logic [63:0] prng_state;

    function automatic logic [31:0] random32();
        logic [63:0] z;
        prng_state = prng_state + 64'h9E37_79B9_7F4A_7C15;
        z = prng_state;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        z = z ^ (z >> 31);
        return z[63:32];
    endfunction

    function automatic int below(int n);
        return int'(random32() % n);
    endfunction

    function automatic int between(int low, int high);
        return low + below(high - low + 1);
    endfunction

    function automatic bit percent(int share);
        return below(100) < share;
    endfunction

    // ---------------------------------------------------------------- run state

    longint total_cycles = 0;
    int     cycle = -1;
    bit     armed = 1'b0;
    bit     failed = 1'b0;
    int     reset_left = 0;
    bit     in_reset = 1'b0;
    bit     reset_starts = 1'b0;
    int     resets_planned [$];
    int     prev_time = 0;

    // phase settings, drawn again every few thousand cycles
    int phase_end = 0;
    int hot [$];
    int enq_share = 97;
    int deq_share = 97;
    int backlog = 100;
    int term_rate = 8;
    int tick_mode = TICK_CHASE;
    int tick_period = 8000;
    int tick_start = 0;
    int tick_odds = 1000;
    int tick_wait = -1;

    // Ceiling phase: the queues of one class are driven to p above 0xFFDF with ALPHA = 4095, BETA = 0,
    // TARGET = 0 and AVG_SHIFT = 0, so no sweep lowers p, while aimed seeds give those queues draws of 0xFFFF
    int          ceiling_at = -1;
    bit          ceiling_phase = 1'b0;
    bit          ceiling_setup = 1'b0;
    int          ceiling_class = 0;
    logic [15:0] ceiling_p_max = 16'hFFFF;
    int          aim_left = 0;

    // traffic
    typedef struct {
        logic [9:0]  queue;
        logic [13:0] length;
        logic [19:0] stamp;
        logic        epoch;
    } packet_t;

    packet_t     accepted [$];
    packet_t     pending [$];
    bit          enq_holding = 1'b0;
    bit          deq_holding = 1'b0;
    logic [47:0] enq_current;
    logic [47:0] deq_current;
    int          history [2][3];
    bit          history_pseudo [3];
    logic [15:0] terms [8];

    // quiet windows around unspecified cases, by the last cycle they hold
    int quiet_enq = -1;
    int quiet_enq_range = -1;
    int quiet_deq_range = -1;
    int quiet_stale = -1;
    int quiet_tick = -1;

    // configuration accesses, one outstanding at a time
    typedef struct {
        bit          write;
        logic [15:0] addr;
        logic [31:0] data;
        int          at;
    } access_t;

    access_t plan [$];
    bit      cfg_busy = 1'b0;
    int      cfg_bytes = 0;
    int      cfg_issued = 0;
    int      cfg_free_at = 2;
    bit      cfg_init = 1'b0;
    bit      cfg_early = 1'b0;
    logic [31:0] shadow [8][6];

    // class write whose register changes in the next cycle, for the coverage of PI stages
    bit landing = 1'b0;
    int landing_class = 0;
    int landing_word = 0;
    bit landing_change = 1'b0;

    // ---------------------------------------------------------------- coverage

    int enq_accepted = 0;
    int deq_accepted = 0;
    int enq_out_of_range = 0;
    int deq_out_of_range = 0;
    int deq_stale = 0;
    int deq_from_verdicts = 0;
    int codes [4];
    int same_pipe [2][4];
    int with_pseudo [4];
    int across [4];
    int ticks = 0;
    int ticks_in_sweep = 0;
    int sweeps_started = 0;
    int sweeps_done = 0;
    int captures_served = 0;
    int resets = 0;
    int resets_in_clear = 0;
    int cfg_reads = 0;
    int cfg_writes = 0;
    int class_writes = 0;
    int class_writes_in_sweep = 0;
    int class_writes_in_pass = 0;
    int gains_at_s5 = 0;
    int gains_at_s5_changed = 0;
    int targets_at_s4 = 0;
    int p_max_at_s6 = 0;
    int capture_requests = 0;
    int clearing_captures = 0;
    int empty_captures = 0;
    int record_reads = 0;
    int seed_writes = 0;
    int counter_clears = 0;
    int term_changes = 0;
    int ceiling_phases = 0;
    int aimed_seeds = 0;
    int aims_reached = 0;
    int draws_full = 0;
    int draws_full_high = 0;
    int draws_full_at_max = 0;
    int enqueues_high = 0;
    int oldest_bit20 = 0;
    int enq_upper = 0;
    int enq_upper_out = 0;
    int deq_upper = 0;
    int deq_upper_out = 0;
    bit was_running = 1'b0;

    // ---------------------------------------------------------------- comparison

    // Compare a port in full, or where both simulations know the bit. The verdict's data is compared in
    // full with its valid; without it, the four-state simulation leaves bits unknown that the two forms of
    // the verdict logic resolve differently before the first reads of the memories.
    function automatic void check_port(string port, logic [63:0] current, logic [63:0] reference, bit whole);
        bit differ;
        differ = 1'b0;
        if (whole) begin
            differ = (current !== reference);
        end else begin
            for (int i = 0; i < 64; i++) begin
                if (!$isunknown(current[i]) && !$isunknown(reference[i]) && current[i] != reference[i]) begin
                    differ = 1'b1;
                end
            end
        end
        if (!failed && differ) begin
            failed = 1'b1;
            $display("lockstep: mismatch in cycle %0d after reset (cycle %0d of the run) on %s: slice %0h, reference %0h",
                     cycle, total_cycles, port, current, reference);
            $error("lockstep mismatch on %s", port);
        end
    endfunction

    function automatic void compare_ports();
        check_port("enq_ready", cur_enq_ready, ref_enq_ready, 1'b1);
        check_port("deq_ready", cur_deq_ready, ref_deq_ready, 1'b1);
        check_port("vrd_valid", cur_vrd_valid, ref_vrd_valid, 1'b1);
        check_port("vrd_data", cur_vrd_data, ref_vrd_data, cur_vrd_valid !== 1'b0 || ref_vrd_valid !== 1'b0);
        check_port("cfg_rsp_valid", cur_cfg_rsp_valid, ref_cfg_rsp_valid, 1'b1);
        check_port("cfg_rsp_data", cur_cfg_rsp_data, ref_cfg_rsp_data, 1'b1);
        check_port("pool_occ_bytes", cur_pool_occ_bytes, ref_pool_occ_bytes, 1'b1);
        check_port("scan_out", cur_scan_out, ref_scan_out, 1'b1);
    endfunction

    // ---------------------------------------------------------------- phases

    // Pick a few queues of one class for a ceiling phase, with ticks chasing the sweep so that each queue
    // is swept four times or more
    function automatic void new_ceiling_phase();
        int size;
        phase_end     = int'(total_cycles) + between(24000, 32000);
        ceiling_phase = 1'b1;
        ceiling_setup = 1'b0;
        ceiling_class = below(8);
        ceiling_p_max = percent(75) ? 16'hFFFF : 16'(between(16'hFFE0, 16'hFFFE));
        ceiling_phases++;

        hot.delete();
        size = between(2, 6);
        for (int i = 0; i < size; i++) begin
            hot.push_back(8 * below(QUEUES / 8) + ceiling_class);
        end

        enq_share = percent(80) ? 100 : between(80, 99);
        deq_share = percent(80) ? 100 : between(80, 99);
        backlog   = between(20, 200);
        term_rate = percent(50) ? 0 : 8;
        tick_mode = TICK_CHASE;
        tick_wait = -1;
    endfunction

    function automatic void new_phase();
        int base;
        int size;
        int kind;
        ceiling_phase = 1'b0;
        if ((ceiling_at >= 0 && total_cycles >= ceiling_at) || percent(3)) begin
            ceiling_at = -1;
            new_ceiling_phase();
            return;
        end
        phase_end = int'(total_cycles) + between(3000, 20000);

        // Pick the hot queues: scattered, of one class, consecutive, or pairs that share a drop-probability word
        hot.delete();
        size = between(2, 8);
        kind = below(4);
        base = below(QUEUES - 16);
        for (int i = 0; i < size; i++) begin
            case (kind)
                0: hot.push_back(below(QUEUES));
                1: hot.push_back(base + 8 * i);
                2: hot.push_back(base + i);
                default: hot.push_back((base & ~3) + (i % 2) + 4 * (i / 2));
            endcase
        end
        for (int i = 0; i < hot.size(); i++) begin
            hot[i] = hot[i] % QUEUES;
        end

        enq_share = percent(80) ? 100 : between(50, 99);
        deq_share = percent(80) ? 100 : between(50, 99);
        backlog   = percent(20) ? between(0, 8) : between(20, 400);
        case (below(4))
            0: term_rate = 0;
            1: term_rate = 2;
            2: term_rate = 8;
            default: term_rate = 40;
        endcase

        case (below(10))
            0, 1: begin
                tick_mode = TICK_PERIODIC;
                case (below(6))
                    0: tick_period = 1;
                    1: tick_period = between(2, 12);
                    2: tick_period = between(13, 700);
                    3: tick_period = between(5100, 5400);
                    4: tick_period = 8000;
                    default: tick_period = between(700, 5100);
                endcase
                tick_start = cycle > 0 ? cycle : 0;
            end
            2, 3: begin
                tick_mode = TICK_RANDOM;
                tick_odds = percent(50) ? between(10, 200) : between(200, 6000);
            end
            4: tick_mode = TICK_NONE;
            default: tick_mode = TICK_CHASE;
        endcase
        tick_wait = -1;
    endfunction

    // ---------------------------------------------------------------- traffic

    function automatic int hot_queue();
        return hot[below(hot.size())];
    endfunction

    // A hot queue that one of the next three sweep slots serves, or -1
    function automatic int hot_ahead();
        if (!ref_running) begin
            return -1;
        end
        foreach (hot[i]) begin
            if (hot[i] >= int'(ref_sweep_queue) && hot[i] <= int'(ref_sweep_queue) + 2) begin
                return hot[i];
            end
        end
        return -1;
    endfunction

    function automatic bit is_hot(int q);
        foreach (hot[i]) begin
            if (hot[i] == q) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Choose a queue so that updates of one record follow each other at distances 1 to 3, in one pipe
    // and across both, and meet the sweep's and the captures' pseudo-updates
    function automatic int pick_queue(int pipe);
        int r;
        int d;
        int q;
        r = below(100);
        q = -1;
        if (r < 30) begin
            d = below(3);
            q = history[pipe][d];
        end else if (r < 42) begin
            q = history[1 - pipe][below(3)];
        end else if (r < 48) begin
            if (ref_running) begin
                q = percent(50) ? int'(ref_sweep_queue) : int'(ref_sweep_queue) + below(3) - 1;
            end
        end else if (r < 52) begin
            if (ref_capture_wait) begin
                q = ref_capture_queue;
            end
        end else if (r < 86) begin
            q = hot_queue();
        end else if (r < 97) begin
            q = below(QUEUES);
        end else begin
            q = QUEUES + below(QUEUE_SPACE - QUEUES);
        end
        if (q < 0) begin
            q = hot_queue();
        end

        // keep every enqueue of a ceiling phase on the queues near P_MAX, where the aimed draws land
        if (ceiling_phase && pipe == ENQ && !is_hot(q)) begin
            q = hot_queue();
        end
        return q;
    endfunction

    function automatic logic [13:0] random_length();
        int r;
        r = below(100);
        if (r < 78) return 14'(between(40, 1518));
        if (r < 88) return 14'(below(40));
        if (r < 95) return 14'(between(1519, 16383));
        return percent(50) ? 14'd0 : 14'h3FFF;
    endfunction

    function automatic logic [47:0] new_enqueue();
        int          q;
        logic [1:0]  ecn;
        logic [13:0] length;
        logic [21:0] ignored;
        q = pick_queue(ENQ);
        if (q >= QUEUES && int'(total_cycles) <= quiet_enq_range) begin
            q = hot_queue();
        end
        ecn     = 2'(below(4));
        length  = random_length();
        ignored = 22'(random32());
        return {ignored, ecn, length, 10'(q)};
    endfunction

    function automatic logic [47:0] new_dequeue();
        int      q;
        int      found;
        packet_t     packet;
        logic        epoch;
        logic [19:0] stamp;
        logic [13:0] length;
        logic [2:0]  ignored;
        int          ahead;
        q = pick_queue(DEQ);
        found = -1;

        // Just ahead of a hot queue's sweep slot in a ceiling phase, send that queue fillers alone, so that
        // its slot reads a high sojourn as the delay average
        ahead = ceiling_phase ? hot_ahead() : -1;
        if (ahead >= 0) begin
            q = ahead;
        end

        // Prefer a packet that the slice admitted, as a traffic manager would send it. In a ceiling phase,
        // fillers with old stamps give the hot queues high sojourns instead.
        if (ahead < 0 && q < QUEUES && percent((ceiling_phase && is_hot(q)) ? 30 : 70)) begin
            for (int i = 0; i < pending.size() && i < 24; i++) begin
                if (pending[i].queue == q) begin
                    found = i;
                    break;
                end
            end
        end
        if (ahead < 0 && found < 0 && pending.size() > backlog) begin
            found = 0;
        end
        if (found >= 0) begin
            packet = pending[found];
            pending.delete(found);
            deq_from_verdicts++;
            ignored = 3'(random32());
            return {ignored, packet.epoch, packet.stamp, packet.length, packet.queue};
        end

        // Otherwise a filler, some of them stale or out of range
        epoch = percent(8) ? !tb_epoch : tb_epoch;
        if (ceiling_phase && is_hot(q)) begin
            stamp = 20'((cycle >> 4) - between(16'h2000, 16'hFFFF));
        end else if (percent(70)) begin
            stamp = 20'((cycle >> 4) - below(percent(80) ? 64 : 8192));
        end else begin
            stamp = 20'(random32());
        end
        length  = random_length();
        ignored = 3'(random32());
        return {ignored, epoch, stamp, length, 10'(q)};
    endfunction

    function automatic bit enq_quiet_kind(logic [47:0] data);
        return int'(total_cycles) <= quiet_enq_range && data[9:0] >= QUEUES;
    endfunction

    function automatic bit deq_quiet_kind(logic [47:0] data);
        return (int'(total_cycles) <= quiet_deq_range && data[9:0] >= QUEUES)
            || (int'(total_cycles) <= quiet_stale && data[44] != tb_epoch);
    endfunction

    // Count updates of one record at distances 1 to 3, in each pipe and across both
    function automatic void count_updates(int enq_queue, int deq_queue, bit pseudo);
        for (int d = 1; d <= 3; d++) begin
            for (int pipe = ENQ; pipe <= DEQ; pipe++) begin
                if ((pipe == ENQ ? enq_queue : deq_queue) >= 0 && history[pipe][d - 1] == (pipe == ENQ ? enq_queue : deq_queue)) begin
                    same_pipe[pipe][d]++;
                    if (pseudo || history_pseudo[d - 1]) with_pseudo[d]++;
                end
            end
        end
        if (enq_queue >= 0 && enq_queue == deq_queue && !pseudo) begin
            across[0]++;
        end
        for (int d = 1; d <= 3; d++) begin
            if ((enq_queue >= 0 && history[DEQ][d - 1] == enq_queue)
                    || (deq_queue >= 0 && history[ENQ][d - 1] == deq_queue)) begin
                across[d]++;
            end
        end
    endfunction

    function automatic void push_history(int enq_queue, int deq_queue, bit pseudo);
        for (int d = 2; d > 0; d--) begin
            history[ENQ][d] = history[ENQ][d - 1];
            history[DEQ][d] = history[DEQ][d - 1];
            history_pseudo[d] = history_pseudo[d - 1];
        end
        history[ENQ][0] = enq_queue;
        history[DEQ][0] = deq_queue;
        history_pseudo[0] = pseudo;
    endfunction

    // ---------------------------------------------------------------- pool terms

    function automatic logic [15:0] random_term();
        case (below(6))
            0: return 16'd0;
            1: return 16'(below(64));
            2: return 16'hFFFF;
            3: return 16'(16'h8000 + below(512) - 256);
            default: return 16'(random32());
        endcase
    endfunction

    // ---------------------------------------------------------------- configuration

    function automatic logic [31:0] class_value(int word);
        logic [31:0] garbage;
        garbage = percent(20) ? random32() : 32'd0;
        case (word)
            ALPHA, BETA: begin
                case (below(5))
                    0: return garbage | 32'(below(16));
                    1: return garbage | 32'd4095;
                    2: return garbage;
                    default: return garbage | 32'(below(4096));
                endcase
            end
            TARGET: begin
                case (below(5))
                    0, 1: return garbage | 32'(below(256));
                    2: return garbage | 32'hFFFF;
                    3: return garbage;
                    default: return garbage | 32'(below(65536));
                endcase
            end
            P_MAX: begin
                case (below(5))
                    0, 1: return garbage | 32'hFFFF;
                    2: return garbage | 32'(below(256));
                    3: return garbage;
                    default: return garbage | 32'(below(65536));
                endcase
            end
            MARK_LIMIT: begin
                case (below(5))
                    0: return garbage;
                    1: return garbage | 32'hFFFE;
                    2: return garbage | 32'hFFFF;
                    default: return garbage | 32'(below(65536));
                endcase
            end
            default: return garbage | 32'(below(16));
        endcase
    endfunction

    function automatic logic [15:0] class_address(int c, int word);
        return 16'(16'h0010 + 8 * c + word);
    endfunction

    // The ceiling class keeps its PI registers through its phase, and only its MARK_LIMIT changes
    function automatic bit class_held(int c, int word);
        return ceiling_phase && c == ceiling_class && word <= AVG_SHIFT && word != MARK_LIMIT;
    endfunction

    function automatic logic [15:0] record_address(int q, int word);
        return 16'(16'h8000 + 8 * q + word);
    endfunction

    function automatic void add_access(bit write, logic [15:0] addr, logic [31:0] data, int at);
        access_t access;
        access.write = write;
        access.addr  = addr;
        access.data  = data;
        access.at    = at;
        plan.push_back(access);
    endfunction

    function automatic void add_read(logic [15:0] addr);
        add_access(1'b0, addr, random32(), 0);
    endfunction

    // A capture and the snapshot words after it
    function automatic void add_snapshot(int q, bit whole);
        add_read(record_address(q, percent(50) ? 7 : 0));
        for (int w = 1; w <= 6; w++) begin
            if (whole || percent(40) || w == 6) begin
                add_read(record_address(q, w));
            end
        end
    endfunction

    // Every class field written once, as software sets the slice up
    function automatic void plan_setup();
        for (int c = 0; c < 8; c++) begin
            for (int w = ALPHA; w <= AVG_SHIFT; w++) begin
                add_access(1'b1, class_address(c, w), class_value(w), 0);
            end
        end
    endfunction

    // Write a class register of a queue that a coming sweep slot serves, mostly a hot one, so that it lands
    // on that slot's PI stages (S4 to S8 sample in the 4 to 8 cycles after the slot), then now and then
    // capture the queue to read its new p. With no capture waiting, queue sweep_queue + k is served
    // 10 k cycles after the next sweep slot.
    function automatic void plan_sweep_write(int now);
        logic [31:0] value;
        int          first;
        int          ahead;
        int          q;
        int          word;
        int          at;
        first = now;
        while (first % 10 != 9) begin
            first++;
        end
        ahead = 0;
        if (percent(75)) begin
            for (int k = 1; k <= 40 && ahead == 0; k++) begin
                foreach (hot[i]) begin
                    if (hot[i] == int'(ref_sweep_queue) + k) begin
                        ahead = k;
                    end
                end
            end
        end
        if (ahead == 0) begin
            ahead = between(1, 3);
        end
        q = int'(ref_sweep_queue) + ahead;
        if (ref_capture_wait || q >= QUEUES) begin
            return;
        end
        case (below(10))
            0, 1, 2: word = ALPHA;
            3, 4, 5: word = BETA;
            6, 7: word = TARGET;
            8: word = P_MAX;
            default: word = percent(50) ? MARK_LIMIT : AVG_SHIFT;
        endcase
        if (class_held(q % 8, word)) begin
            word = MARK_LIMIT;
        end
        value = class_value(word);
        at    = first + 10 * ahead + (percent(80) ? between(3, 7) : between(-2, 12));
        add_access(1'b1, class_address(q % 8, word), value, at);
        if (percent(50)) begin
            add_snapshot(q, 1'b0);
        end
    endfunction

    // Hold the ceiling class at the gains and targets that only raise p, with P_MAX above 0xFFDF
    function automatic void plan_ceiling_setup();
        ceiling_setup = 1'b1;
        add_access(1'b1, class_address(ceiling_class, ALPHA), 32'd4095, 0);
        add_access(1'b1, class_address(ceiling_class, BETA), 32'd0, 0);
        add_access(1'b1, class_address(ceiling_class, TARGET), 32'd0, 0);
        add_access(1'b1, class_address(ceiling_class, P_MAX), 32'(ceiling_p_max), 0);
        add_access(1'b1, class_address(ceiling_class, AVG_SHIFT), 32'd0, 0);
    endfunction

    // Write LFSR_SEED 12 cycles ahead, with no enqueue offered from now until 20 cycles after it, because
    // the cycle in which the seed loads is not specified. An aimed seed is the state 16 k steps before one
    // whose low half is 0xFFFF, found by stepping the LFSR backwards, so the k-th enqueue accepted after
    // the window draws 0xFFFF.
    function automatic void plan_seed_write(int now, bit aimed);
        logic [31:0] value;
        quiet_enq = int'(total_cycles) + 12 + 20;
        seed_writes++;
        aim_left  = 0;
        if (aimed) begin
            aim_left = between(1, 12);
            value    = {16'(random32()), 16'hFFFF};
            for (int i = 0; i < 16 * aim_left; i++) begin
                value = {value[0] ^ value[22] ^ value[2] ^ value[1], value[31:1]};
            end
            aimed_seeds++;
        end else begin
            value = percent(10) ? 32'd0 : random32();
        end
        add_access(1'b1, 16'h0001, value, now + 12);
    endfunction

    // A write of a general register 12 cycles ahead. When it clears a counter, the events that count are
    // held off from now until 10 cycles after it, because the count of an event in the cycle of the
    // write is not specified. A seed waiting for its aimed draw is not written over.
    function automatic void plan_general_write(int now);
        int word;
        int at;
        int window_end;
        at         = now + 12;
        window_end = int'(total_cycles) + 12 + 10;
        word       = below(8);
        case (word)
            1: begin
                if (aim_left == 0) begin
                    plan_seed_write(now, ceiling_phase || percent(25));
                    return;
                end
                word = 0;
            end
            2: quiet_enq_range = window_end;
            3: quiet_deq_range = window_end;
            4: quiet_stale = window_end;
            5: quiet_tick = window_end;
            7: begin
                // a sweep this close to its end would complete in the window, so write STATUS instead
                if (ref_running && ref_sweep_queue > QUEUES - 112) begin
                    word = 0;
                end
            end
            default: begin
            end
        endcase
        if (word >= 2 && word != 6) begin
            counter_clears++;
        end
        add_access(1'b1, 16'(word), random32(), at);
    endfunction

    function automatic void plan_accesses(int now);
        int          r;
        int          q;
        int          c;
        int          w;
        int          at;
        logic [31:0] value;

        // After a reset, now and then a first access during the clear, then the setup
        if (!cfg_init) begin
            if (cfg_early) begin
                cfg_early = 1'b0;
                if (percent(50)) begin
                    if (percent(70)) begin
                        q = hot_queue();
                        add_snapshot(q, percent(50));
                    end else begin
                        add_read(16'h0000);
                    end
                    return;
                end
            end
            cfg_init = 1'b1;
            if (percent(85)) begin
                plan_setup();
                return;
            end
        end

        // In a ceiling phase, set the class up first, then aim seeds at its queues
        if (ceiling_phase && !ceiling_setup) begin
            plan_ceiling_setup();
            return;
        end
        if (ceiling_phase && aim_left == 0 && percent(40)) begin
            plan_seed_write(now, 1'b1);
            return;
        end

        r = below(100);
        if (r < 40 && ref_running) begin
            plan_sweep_write(now);
        end else if (r < 48) begin
            c = below(8);
            w = below(6);
            if (class_held(c, w)) begin
                w = MARK_LIMIT;
            end
            value = class_value(w);
            at    = percent(20) ? now + below(200) : 0;
            add_access(1'b1, class_address(c, w), value, at);
        end else if (r < 53) begin
            c = below(8);
            w = below(8);
            add_read(class_address(c, w));
        end else if (r < 60) begin
            add_read(16'(below(8)));
        end else if (r < 65) begin
            plan_general_write(now);
        end else if (r < 85) begin
            case (below(10))
                0: q = QUEUES + below(4096 - QUEUES);
                1, 2: q = below(QUEUES);
                3: q = ref_running ? (int'(ref_sweep_queue) + QUEUES - 1) % QUEUES : hot_queue();
                default: q = hot_queue();
            endcase
            add_snapshot(q, percent(60));
        end else if (r < 92) begin
            for (int word = 1; word <= 6; word++) begin
                if (percent(50)) begin
                    add_read(record_address(below(2 * QUEUES), word));
                end
            end
        end else begin
            value = random32();
            case (below(6))
                0: add_read(16'(between(8, 15)));
                1: add_read(16'(between(16'h50, 16'h7FFF)));
                2: add_read(class_address(below(8), 7));
                3: begin
                    c = below(8);
                    add_access(1'b1, class_address(c, percent(50) ? OCCUPANCY : 7), value, 0);
                end
                4: begin
                    q = hot_queue();
                    add_access(1'b1, record_address(q, below(8)), value, 0);
                end
                default: add_access(1'b1, 16'(between(8, 15)), value, 0);
            endcase
        end
    endfunction

    // Coverage of a request as it goes out
    function automatic void count_access(access_t access);
        int c;
        int w;
        if (!access.write) begin
            cfg_reads++;
            if (access.addr[15]) begin
                if (access.addr[2:0] == 0 || access.addr[2:0] == 7) begin
                    capture_requests++;
                    if (access.addr[14:3] >= QUEUES) empty_captures++;
                    else if (access.addr[2:0] == 7) clearing_captures++;
                end else begin
                    record_reads++;
                end
            end
            return;
        end
        cfg_writes++;
        if (access.addr >= 16'h0010 && access.addr < 16'h0050 && access.addr[2:0] <= AVG_SHIFT) begin
            c = (access.addr - 16'h0010) / 8;
            w = access.addr[2:0];
            class_writes++;
            if (ref_running) class_writes_in_sweep++;
            landing        = 1'b1;
            landing_class  = c;
            landing_word   = w;
            landing_change = (shadow[c][w] != access.data);
            shadow[c][w]   = access.data;
        end
    endfunction

    // A class register written in the cycle before changes now: place it against the reference's PI stages
    function automatic void count_landing();
        bit same_class;
        if (!landing) begin
            return;
        end
        landing = 1'b0;
        same_class = ref_slot_sweep && (ref_slot_queue[2:0] == landing_class);
        if (!same_class) begin
            return;
        end
        if (ref_sweep_s4 || ref_stage5 || ref_stage6 || ref_stage7 || ref_stage8) class_writes_in_pass++;
        if ((landing_word == ALPHA || landing_word == BETA) && ref_stage5) begin
            gains_at_s5++;
            if (landing_change) gains_at_s5_changed++;
        end
        if (landing_word == TARGET && ref_sweep_s4) targets_at_s4++;
        if (landing_word == P_MAX && ref_stage6) p_max_at_s6++;
    endfunction

    function automatic void reset_shadow();
        for (int c = 0; c < 8; c++) begin
            shadow[c][ALPHA]      = 32'd0;
            shadow[c][BETA]       = 32'd0;
            shadow[c][TARGET]     = 32'h0080;
            shadow[c][P_MAX]      = 32'hFFFF;
            shadow[c][MARK_LIMIT] = 32'd0;
            shadow[c][AVG_SHIFT]  = 32'd4;
        end
    endfunction

    // ---------------------------------------------------------------- reset

    function automatic void enter_reset(int length);
        bit in_clear;
        in_clear = (cycle >= 0 && cycle < CLEAR_CYCLES);
        reset_left = length;
        if (total_cycles > 0) begin
            resets++;
            if (in_clear) resets_in_clear++;
            tb_epoch = !tb_epoch;
        end
        plan.delete();
        cfg_busy    = 1'b0;
        cfg_init    = 1'b0;
        cfg_early   = 1'b1;
        landing     = 1'b0;
        quiet_enq = -1;
        quiet_enq_range = -1;
        quiet_deq_range = -1;
        quiet_stale = -1;
        quiet_tick = -1;
        aim_left = 0;
        ceiling_setup = 1'b0;

        // Packets two epochs old would look current again, so the traffic manager drops them
        for (int i = pending.size() - 1; i >= 0; i--) begin
            if (pending[i].epoch == tb_epoch) begin
                pending.delete(i);
            end
        end
    endfunction

    function automatic void leave_reset();
        cycle = 0;
        cfg_free_at = 2 + (percent(50) ? below(120) : below(400));
        reset_shadow();
        for (int c = 0; c < 8; c++) begin
            terms[c] = 16'd0;
        end
        for (int d = 0; d < 3; d++) begin
            history[ENQ][d] = -1;
            history[DEQ][d] = -1;
            history_pseudo[d] = 1'b0;
        end
        tick_wait  = -1;
        tick_start = 0;
    endfunction

    // ---------------------------------------------------------------- one cycle

    // Number the cycle and sequence the core reset. The slice enters reset a cycle after its port falls,
    // so that cycle still counts.
    function automatic void advance();
        reset_starts = 1'b0;
        if (reset_left == 0 && resets_planned.size() > 0 && total_cycles >= resets_planned[0]) begin
            void'(resets_planned.pop_front());
            enter_reset(percent(70) ? between(3, 12) : between(13, 40));
            reset_starts = 1'b1;
        end
        if (reset_left > 0) begin
            reset_left--;
            core_rst_n = 1'b0;
            in_reset   = 1'b1;
            cycle      = (reset_starts && cycle >= 0) ? cycle + 1 : -1;
        end else begin
            core_rst_n = 1'b1;
            if (in_reset) begin
                in_reset = 1'b0;
                leave_reset();
            end else begin
                cycle++;
            end
        end
    endfunction

    function automatic void observe();
        packet_t packet;

        // verdicts give the packets that a dequeue may carry later
        if (ref_vrd_valid === 1'b1) begin
            codes[ref_vrd_data[1:0]]++;
            if (accepted.size() > 0) begin
                packet = accepted.pop_front();
                packet.stamp = ref_vrd_data[21:2];
                packet.epoch = ref_vrd_data[22];
                if (ref_vrd_data[1:0] != 2'd2 && packet.queue < QUEUES) begin
                    pending.push_back(packet);
                end
            end
        end

        // responses
        if (cfg_busy && ref_cfg_rsp_valid === 1'b1) begin
            cfg_bytes++;
            if (cfg_bytes == 4) begin
                cfg_busy    = 1'b0;
                cfg_free_at = cycle + CFG_GAP;
            end
        end
        if (cfg_busy && cycle - cfg_issued > CFG_LIMIT) begin
            failed = 1'b1;
            $display("lockstep: the access of cycle %0d got no response in %0d cycles", cfg_issued, CFG_LIMIT);
            $error("lockstep: no response");
        end

        // sweeps
        if (ref_running && !was_running) sweeps_started++;
        if (ref_sweep_done) sweeps_done++;
        if (ref_take_capture) captures_served++;
        was_running = ref_running;
        count_landing();

        // draws of 0xFFFF and results taken from three updates ahead
        if (ref_e3_desc === 1'b1 && ref_e3_in_range === 1'b1) begin
            if (ref_e3_p > 16'hFFDF) enqueues_high++;
            if (ref_e3_draw === 16'hFFFF) begin
                draws_full++;
                if (ref_e3_p > 16'hFFDF) draws_full_high++;
                if (ref_e3_p === 16'hFFFF) draws_full_at_max++;
            end
        end
        if (ref_d4_write === 1'b1 && ref_d4_oldest === 1'b1 && ref_d4_operand[20] === 1'b1) begin
            oldest_bit20++;
        end
    endfunction

    function automatic bit tick_now();
        if (int'(total_cycles) <= quiet_tick) begin
            return 1'b0;
        end
        case (tick_mode)
            TICK_PERIODIC: return ((cycle - tick_start) % tick_period) == tick_period - 1;
            TICK_RANDOM: return below(tick_odds) == 0;
            TICK_CHASE: begin
                if (ref_running) begin
                    tick_wait = -1;
                    return below(3000) == 0;
                end
                if (tick_wait < 0) begin
                    tick_wait = percent(70) ? below(12) : below(400);
                end
                if (tick_wait == 0) begin
                    tick_wait = -1;
                    return 1'b1;
                end
                tick_wait--;
                return 1'b0;
            end
            default: return 1'b0;
        endcase
    endfunction

    function automatic void drive();
        bit      enq_ready;
        bit      deq_ready;
        bit      enq_take;
        bit      deq_take;
        int      enq_queue;
        int      deq_queue;
        bit      pseudo;
        int      term_class;
        packet_t packet;

        if (total_cycles >= phase_end || (ceiling_at >= 0 && total_cycles >= ceiling_at)) begin
            new_phase();
        end

        // time, tick and pool terms from the spine
        tb_time = (cycle >= 0) ? 24'(cycle) : 24'd0;
        tb_tick = (cycle >= 0) ? tick_now() : (tick_mode == TICK_PERIODIC && tick_period == 1);
        if (tb_tick) begin
            ticks++;
            if (ref_running && !ref_rst) ticks_in_sweep++;
        end
        if (cycle >= 0) begin
            if (term_rate > 0 && below(term_rate) == 0 && cycle > 64) begin
                term_class = below(8);
                terms[term_class] = random_term();
                term_changes++;
            end
            pool_term_class = 3'(prev_time);
            pool_term_value = terms[prev_time % 8];
        end else begin
            pool_term_class = 3'd0;
            pool_term_value = 16'd0;
        end
        prev_time = tb_time;

        // descriptors, held window_end accepted
        enq_ready = (ref_enq_ready === 1'b1);
        deq_ready = (ref_deq_ready === 1'b1);
        if (!enq_holding && (cycle < 0 || percent(enq_share))) begin
            enq_current = new_enqueue();
            enq_holding = 1'b1;
        end
        if (!deq_holding && (cycle < 0 || percent(deq_share))) begin
            deq_current = new_dequeue();
            deq_holding = 1'b1;
        end
        enq_valid = enq_holding && int'(total_cycles) > quiet_enq && !enq_quiet_kind(enq_current);
        deq_valid = deq_holding && !deq_quiet_kind(deq_current);
        enq_data  = enq_current;
        deq_data  = deq_current;
        enq_take  = enq_valid && enq_ready;
        deq_take  = deq_valid && deq_ready;

        // updates of this cycle, for the collision counts
        enq_queue = -1;
        deq_queue = -1;
        pseudo    = 1'b0;
        if (ref_issue && !ref_rst && ref_issue_queue < QUEUES) begin
            enq_queue = ref_issue_queue;
            deq_queue = ref_issue_queue;
            pseudo    = 1'b1;
        end
        if (enq_take) begin
            enq_accepted++;
            packet.queue  = enq_current[9:0];
            packet.length = enq_current[23:10];
            accepted.push_back(packet);
            if (enq_current[9:0] >= QUEUES) enq_out_of_range++;
            else enq_queue = enq_current[9:0];
            if (enq_current[9:0] >= 512) begin
                if (enq_current[9:0] < QUEUES) enq_upper++;
                else enq_upper_out++;
            end
            enq_holding = 1'b0;
            if (aim_left > 0) begin
                aim_left--;
                if (aim_left == 0) aims_reached++;
            end
        end
        if (deq_take) begin
            deq_accepted++;
            if (deq_current[9:0] >= QUEUES) deq_out_of_range++;
            if (deq_current[9:0] >= 512) begin
                if (deq_current[9:0] < QUEUES) deq_upper++;
                else deq_upper_out++;
            end
            if (deq_current[44] != tb_epoch) deq_stale++;
            if (deq_current[9:0] < QUEUES && deq_current[44] == tb_epoch) deq_queue = deq_current[9:0];
            deq_holding = 1'b0;
        end
        if (cycle >= 0) begin
            count_updates(enq_queue, deq_queue, pseudo);
            push_history(enq_queue, deq_queue, pseudo);
        end

        // Forget the packets accepted before the reset. Their dequeues would be stale after it, and of their
        // verdicts only the one due in the cycle in which the slice enters reset still comes, with no packet to pop.
        if (reset_starts) begin
            accepted.delete();
        end

        // configuration request
        cfg_req_valid = 1'b0;
        if (core_rst_n && cycle >= 2 && !cfg_busy && plan.size() == 0 && cycle + 1 >= cfg_free_at) begin
            plan_accesses(cycle);
        end
        if (core_rst_n && cycle >= cfg_free_at && !cfg_busy && plan.size() > 0 && cycle >= plan[0].at) begin
            cfg_req_valid = 1'b1;
            cfg_req_write = plan[0].write;
            cfg_req_addr  = plan[0].addr;
            cfg_req_wdata = plan[0].data;
            count_access(plan[0]);
            void'(plan.pop_front());
            cfg_busy   = 1'b1;
            cfg_bytes  = 0;
            cfg_issued = cycle;
        end
    endfunction

    // ---------------------------------------------------------------- report

    function automatic void report();
        $display("lockstep: %0d cycles, core resets after power-up %0d (%0d during the clear)", total_cycles, resets, resets_in_clear);
        $display("lockstep: enqueues %0d (%0d out of range), verdicts admit %0d, mark %0d, drop %0d",
                 enq_accepted, enq_out_of_range, codes[0], codes[1], codes[2]);
        $display("lockstep: dequeues %0d (%0d out of range, %0d stale, %0d of admitted packets)",
                 deq_accepted, deq_out_of_range, deq_stale, deq_from_verdicts);
        $display("lockstep: same record at distance 1/2/3: enqueue pipe %0d/%0d/%0d, dequeue pipe %0d/%0d/%0d, with a pseudo-update %0d/%0d/%0d",
                 same_pipe[ENQ][1], same_pipe[ENQ][2], same_pipe[ENQ][3], same_pipe[DEQ][1], same_pipe[DEQ][2], same_pipe[DEQ][3],
                 with_pseudo[1], with_pseudo[2], with_pseudo[3]);
        $display("lockstep: one queue in both pipes at distance 0/1/2/3: %0d/%0d/%0d/%0d", across[0], across[1], across[2], across[3]);
        $display("lockstep: ticks %0d (%0d during sweeps), sweeps started %0d, completed %0d, captures served %0d",
                 ticks, ticks_in_sweep, sweeps_started, sweeps_done, captures_served);
        $display("lockstep: register reads %0d, writes %0d, pool term changes %0d", cfg_reads, cfg_writes, term_changes);
        $display("lockstep: class writes %0d, %0d during sweeps, %0d in a PI pass of their class",
                 class_writes, class_writes_in_sweep, class_writes_in_pass);
        $display("lockstep: ALPHA or BETA landing at S5 of their class %0d (%0d changing it), TARGET at S4 %0d, P_MAX at S6 %0d",
                 gains_at_s5, gains_at_s5_changed, targets_at_s4, p_max_at_s6);
        $display("lockstep: captures %0d (%0d clearing, %0d out of range), snapshot word reads %0d, seed writes %0d, counter clears %0d",
                 capture_requests, clearing_captures, empty_captures, record_reads, seed_writes, counter_clears);
        $display("lockstep: ceiling phases %0d, aimed seeds %0d (%0d reached), draws of 0xFFFF %0d (%0d with p above 0xFFDF, %0d at 0xFFFF), enqueues with p above 0xFFDF %0d",
                 ceiling_phases, aimed_seeds, aims_reached, draws_full, draws_full_high, draws_full_at_max, enqueues_high);
        $display("lockstep: dequeue updates on the result three ahead with departed bytes at bit 20 set %0d", oldest_bit20);
        if (QUEUES > 512) begin
            $display("lockstep: queues 512 to %0d: enqueues %0d, dequeues %0d; queues %0d to %0d, out of range: enqueues %0d, dequeues %0d",
                     QUEUES - 1, enq_upper, deq_upper, QUEUES, QUEUE_SPACE - 1, enq_upper_out, deq_upper_out);
        end
    endfunction

    // Above 512 queues, the run must have reached the queues that release 2.0 lacks and those out of range
    function automatic bit upper_reached();
        if (QUEUES <= 512) begin
            return 1'b1;
        end
        if (enq_upper == 0 || deq_upper == 0 || enq_upper_out == 0 || deq_upper_out == 0) begin
            $display("lockstep: coverage: the run left queues 512 to %0d or %0d to %0d without an enqueue or a dequeue",
                     QUEUES - 1, QUEUES, QUEUE_SPACE - 1);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // ---------------------------------------------------------------- run

    initial begin
        int count;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cycles=%d", run_cycles)) begin
            run_cycles = 200000;
        end
        prng_state = {32'h5EED_0000 ^ 32'(seed), 32'(seed) * 32'h2545_F491};
        for (int i = 0; i < 4; i++) begin
            void'(random32());
        end
        $display("lockstep: slice against the reference, seed %0d, %0d cycles", seed, run_cycles);

        // Power-up, then a few core resets, one of them now and then during the clear
        resets_planned.push_back(0);
        count = between(1, 4);
        if ($value$plusargs("resets=%d", count)) begin
            $display("lockstep: core resets after power-up set to %0d", count);
        end
        for (int i = 0; i < count; i++) begin
            resets_planned.push_back(between(1000, run_cycles - 1000));
        end
        resets_planned.sort();
        if (count > 0 && percent(50)) begin
            resets_planned.push_back(resets_planned[$] + between(20, 127));
        end

        // One ceiling phase in the first third of the run, and others by chance
        ceiling_at = between(run_cycles / 8, run_cycles / 3);
        new_phase();
    end

    always @(negedge core_clk) begin
        if (!failed) begin
            advance();
            if (armed) begin
                compare_ports();
            end
            if (!failed) begin
                observe();
            end
            if (!failed) begin
                drive();
            end
            total_cycles++;
            if (total_cycles == 3) begin
                armed = 1'b1;
            end
            if (!failed && total_cycles >= run_cycles) begin
                report();
                if (upper_reached()) begin
                    $display("LOCKSTEP PASS");
                end else begin
                    $display("LOCKSTEP FAIL");
                end
                $finish;
            end
        end
        if (failed) begin
            report();
            $display("LOCKSTEP FAIL");
            $finish;
        end
    end

endmodule
