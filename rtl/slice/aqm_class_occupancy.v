// Class occupancy

module aqm_class_occupancy (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         admit_valid,
    input  wire [7:0]   admit_select,
    input  wire [13:0]  admit_length,
    input  wire         depart_valid,
    input  wire [2:0]   depart_class,
    input  wire [13:0]  depart_length,
    input  wire [2:0]   time_low,
    output reg  [27:0]  pool_occ_bytes,
    output wire [223:0] occupancy,
    output reg          underflow
);

    wire [7:0] negative;

    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_class
            wire        admit  = admit_valid && admit_select[c];
            wire        depart = depart_valid && (depart_class == c);
            reg  [27:0] bytes;

            // Gate the lengths by class alone. Each is zero unless its update is valid, which
            // keeps the valids off the adders.
            wire [13:0] add    = admit_select[c] ? admit_length : 14'd0;
            wire [13:0] sub    = (depart_class == c) ? depart_length : 14'd0;
            wire [29:0] total  = {2'b00, bytes} + {16'd0, add} - {16'd0, sub};
            wire        bytes_clk;

            aqm_clock_gate u_gate_bytes (
                .clk         (clk),
                .rst         (rst),
                .enable      (admit || depart),
                .test_enable (scan_en),
                .gated_clk   (bytes_clk)
            );

            // saturate at zero and at 2^28 - 1
            always @(posedge bytes_clk) begin
                if (rst) begin
                    bytes <= 28'd0;
                end else if (total[29]) begin
                    bytes <= 28'd0;
                end else if (total[28]) begin
                    bytes <= 28'hFFF_FFFF;
                end else begin
                    bytes <= total[27:0];
                end
            end

            assign negative[c]           = total[29];
            assign occupancy[c*28 +: 28] = bytes;

            // Check that the gate opens for this class's updates alone. Case equality lets unknowns before
            // the first reset edge pass.
            always @(posedge clk) begin
                assert ((admit || depart) === ((admit_valid && admit_select[c])
                                               || (depart_valid && (depart_class == c))));
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            underflow <= 1'b0;
        end else begin
            underflow <= |negative;
        end
    end

    // Present class time[2:0]. The time is registered once here and the
    // output once more, so the class read two cycles ahead is the one due.
    reg  [2:0] time_low_q;
    wire [2:0] class_due = time_low_q + 3'd2;

    always @(posedge clk) begin
        time_low_q     <= time_low;
        pool_occ_bytes <= occupancy[class_due*28 +: 28];
    end

endmodule
