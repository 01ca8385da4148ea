// Time base lockstep testbench

`timescale 1ns/1ps

module aqm_time_base_lockstep_tb;

    localparam logic [15:0] PI_PERIOD = 16'h0001;
    localparam logic [15:0] TIME = 16'h0002;

    // where a write lands against the running count
    localparam int AT_RANDOM = 0;
    localparam int AT_OLD_LESS_TWO = 1;
    localparam int AT_NEW_LESS_TWO = 2;
    localparam int AT_COUNT = 3;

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
    logic        core_reset = 1'b1;
    logic        epoch_in = 1'b0;
    logic        scan_en = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [23:0] reg_wdata = '0;

    wire [31:0] cur_reg_rdata, ref_reg_rdata;
    wire        cur_slice_reset, ref_slice_reset;
    wire [23:0] cur_time_value, ref_time_value;
    wire        cur_tick, ref_tick;
    wire        cur_epoch, ref_epoch;

    aqm_time_base u_dut (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .epoch_in    (epoch_in),
        .scan_en     (scan_en),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (cur_reg_rdata),
        .slice_reset (cur_slice_reset),
        .time_value  (cur_time_value),
        .tick        (cur_tick),
        .epoch       (cur_epoch)
    );

    ref_aqm_time_base u_ref (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .epoch_in    (epoch_in),
        .scan_en     (scan_en),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (ref_reg_rdata),
        .slice_reset (ref_slice_reset),
        .time_value  (ref_time_value),
        .tick        (ref_tick),
        .epoch       (ref_epoch)
    );

    // The reference's count and period place the writes; the unit under test is not looked into
    wire [23:0] ref_count  = u_ref.tick_count;
    wire [23:0] ref_period = u_ref.period;

    // ---------------------------------------------------------------- random numbers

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
    bit     armed = 1'b0;
    bit     failed = 1'b0;
    int     reset_left = 0;
    int     resets_planned [$];
    bit     was_reset = 1'b1;
    int     bus_wait = 0;

    // the next PI_PERIOD write: its value kind, where it lands and by how much it misses
    bit     write_planned = 1'b0;
    int     write_kind = 0;
    int     write_at = AT_RANDOM;
    int     write_offset = 0;
    int     write_due = 0;

    int resets = 0;
    int ticks = 0;
    int period_writes = 0;
    int other_writes = 0;
    int reads_period = 0;
    int reads_time = 0;
    int by_kind [8];
    int at_old_less_two = 0;
    int at_new_less_two = 0;
    int near_count = 0;
    int below_count = 0;
    int last_tick = 0;
    int shortest_gap = 1 << 30;
    int longest_gap = 0;

    // ---------------------------------------------------------------- comparison

    function automatic void check_port(string port, logic [31:0] current, logic [31:0] reference);
        if (!failed && current !== reference) begin
            failed = 1'b1;
            $display("lockstep: mismatch in cycle %0d on %s: time base %0h, reference %0h (period %0d, count %0d)",
                     total_cycles, port, current, reference, ref_period, ref_count);
            $error("lockstep mismatch on %s", port);
        end
    endfunction

    function automatic void compare_ports();
        check_port("tick", cur_tick, ref_tick);
        check_port("time_value", cur_time_value, ref_time_value);
        check_port("reg_rdata", cur_reg_rdata, ref_reg_rdata);
        check_port("slice_reset", cur_slice_reset, ref_slice_reset);
        check_port("epoch", cur_epoch, ref_epoch);
    endfunction

    // ---------------------------------------------------------------- PI_PERIOD writes

    // Kinds: 0, 1, 2, small, 8,000, 8,800, near the running count, any 24-bit value
    function automatic int period_value(int kind, int count);
        int value;
        case (kind)
            0: value = 0;
            1: value = 1;
            2: value = 2;
            3: value = between(3, 40);
            4: value = 8000;
            5: value = 8800;
            6: value = count + between(-3, 3);
            default: value = int'(random32() & 32'hFF_FFFF);
        endcase
        return (value > 0) ? value : 0;
    endfunction

    function automatic void plan_write();
        int r;
        r = below(100);
        if (r < 8) write_kind = 0;
        else if (r < 16) write_kind = 1;
        else if (r < 24) write_kind = 2;
        else if (r < 50) write_kind = 3;
        else if (r < 62) write_kind = 4;
        else if (r < 72) write_kind = 5;
        else if (r < 97) write_kind = 6;
        else write_kind = 7;
        r = below(100);
        if (r < 30) write_at = AT_RANDOM;
        else if (r < 60) write_at = AT_OLD_LESS_TWO;
        else if (r < 85) write_at = AT_NEW_LESS_TWO;
        else write_at = AT_COUNT;
        write_offset  = percent(50) ? 0 : between(-2, 1);
        write_due     = int'(total_cycles) + 4 + (percent(50) ? below(40) : below(600));
        write_planned = 1'b1;
    endfunction

    // Whether the planned write goes out now, and with which value. A write sent in a cycle changes the
    // period registers at the end of it, so the count it lands at is the count of that cycle.
    function automatic bit write_now(output int value);
        int count;
        int period;
        int threshold;
        count     = ref_count;
        period    = ref_period;
        threshold = (period > 2) ? period - 2 : 0;
        value     = 0;
        if (!write_planned || total_cycles < write_due) begin
            return 1'b0;
        end
        case (write_at)
            AT_OLD_LESS_TWO: begin
                // wait for the count to reach the current PI_PERIOD - 2, for one period at most
                if (count != threshold + write_offset && total_cycles < write_due + (period < 20000 ? period : 200) + 20) begin
                    return 1'b0;
                end
                value = period_value(write_kind, count);
            end
            AT_NEW_LESS_TWO: begin
                // pick the new period so that the count now stands at it less 2
                value = count + 2 + write_offset;
                if (value < 0) value = 0;
            end
            AT_COUNT: value = count + write_offset;
            default: value = period_value(write_kind, count);
        endcase
        if (value < 0) begin
            value = 0;
        end
        return 1'b1;
    endfunction

    function automatic void count_write(int value);
        int count;
        int period;
        count  = ref_count;
        period = ref_period;
        period_writes++;
        if (value <= 2) by_kind[value]++;
        else if (value <= 40) by_kind[3]++;
        else if (value == 8000) by_kind[4]++;
        else if (value == 8800) by_kind[5]++;
        else if (value > 8800) by_kind[7]++;
        if (count == period - 2) at_old_less_two++;
        if (count == value - 2) at_new_less_two++;
        if (value > 2 && value <= count + 1) below_count++;
        if (value >= count - 3 && value <= count + 3) near_count++;
    endfunction

    // ---------------------------------------------------------------- one cycle

    function automatic void drive();
        int value;
        int r;

        // core reset, and the epoch that turns over as it starts
        if (reset_left == 0 && resets_planned.size() > 0 && total_cycles >= resets_planned[0]) begin
            void'(resets_planned.pop_front());
            reset_left = percent(80) ? between(10, 40) : between(41, 100);
            if (total_cycles > 0) begin
                resets++;
                epoch_in = !epoch_in;
            end
        end
        was_reset  = core_reset;
        core_reset = (reset_left > 0);
        if (reset_left > 0) begin
            reset_left--;
        end

        // The request bus carries every access's address, and the time base sees a one-cycle write only
        // for the top's registers. A write still on its way may arrive in the first cycle of a reset.
        reg_write = 1'b0;
        if (!was_reset && write_now(value)) begin
            reg_write     = 1'b1;
            reg_addr      = PI_PERIOD;
            reg_wdata     = 24'(value);
            write_planned = 1'b0;
            count_write(value);
            bus_wait = between(1, 6);
        end else if (bus_wait > 0) begin
            bus_wait--;
        end else begin
            bus_wait = percent(70) ? between(1, 12) : between(13, 200);
            r = below(100);
            if (r < 35) reg_addr = PI_PERIOD;
            else if (r < 60) reg_addr = TIME;
            else if (r < 70) reg_addr = 16'(below(5));
            else if (r < 80) reg_addr = 16'(between(16'h10, 16'h2F));
            else reg_addr = 16'(random32());
            reg_wdata = 24'(random32());
            if (!was_reset && reg_addr != PI_PERIOD && percent(20)) begin
                reg_write = 1'b1;
                other_writes++;
            end
        end
        if (!reg_write && reg_addr == PI_PERIOD) reads_period++;
        if (!reg_write && reg_addr == TIME) reads_time++;

        if (!write_planned && !core_reset) begin
            plan_write();
        end
    endfunction

    function automatic void observe();
        int gap;
        if (ref_tick === 1'b1 && ref_slice_reset === 1'b0) begin
            ticks++;
            gap = int'(total_cycles) - last_tick;
            if (ticks > 1 && gap < shortest_gap) shortest_gap = gap;
            if (ticks > 1 && gap > longest_gap) longest_gap = gap;
            last_tick = int'(total_cycles);
        end
    endfunction

    function automatic void report();
        $display("lockstep: %0d cycles, core resets after power-up %0d, ticks %0d (gaps %0d to %0d cycles)",
                 total_cycles, resets, ticks, shortest_gap, longest_gap);
        $display("lockstep: PI_PERIOD writes %0d: 0 %0d, 1 %0d, 2 %0d, 3 to 40 %0d, 8000 %0d, 8800 %0d, above 8800 %0d, within 3 of the count %0d",
                 period_writes, by_kind[0], by_kind[1], by_kind[2], by_kind[3], by_kind[4], by_kind[5], by_kind[7], near_count);
        $display("lockstep: writes at count PI_PERIOD - 2 %0d, at the new PI_PERIOD - 2 %0d, below the count %0d, other top writes %0d",
                 at_old_less_two, at_new_less_two, below_count, other_writes);
        $display("lockstep: cycles with PI_PERIOD on the read address %0d, with TIME %0d", reads_period, reads_time);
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
        prng_state = {32'h7B1E_0000 ^ 32'(seed), 32'(seed) * 32'h2545_F491};
        for (int i = 0; i < 4; i++) begin
            void'(random32());
        end
        $display("lockstep: time base against the reference, seed %0d, %0d cycles", seed, run_cycles);
        resets_planned.push_back(0);
        count = between(2, 6);
        for (int i = 0; i < count; i++) begin
            resets_planned.push_back(between(500, run_cycles - 500));
        end
        resets_planned.sort();
    end

    always @(negedge core_clk) begin
        if (!failed) begin
            if (armed) begin
                compare_ports();
            end
            if (!failed) begin
                observe();
                drive();
            end
            total_cycles++;
            if (total_cycles == 3) begin
                armed = 1'b1;
            end
            if (!failed && total_cycles >= run_cycles) begin
                report();
                $display("LOCKSTEP PASS");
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
