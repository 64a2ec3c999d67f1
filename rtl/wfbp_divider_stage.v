// Radix-4 divider stage

module wfbp_divider_stage (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [1:0]  in_lane,
    input  wire        in_waited,
    input  wire        in_negative,
    input  wire [10:0] in_divisor,
    input  wire [12:0] in_divisor_triple,
    input  wire [10:0] in_remainder,
    input  wire [15:0] in_bits,
    output reg         out_valid,
    output reg  [1:0]  out_lane,
    output reg         out_waited,
    output reg         out_negative,
    output reg  [10:0] out_divisor,
    output reg  [12:0] out_divisor_triple,
    output reg  [10:0] out_remainder,
    output reg  [15:0] out_bits
);

    // bring down two numerator bits
    wire [12:0] shifted = {in_remainder, in_bits[15:14]};

    // Bits 12 and 11 of a difference that fits are zero, so only the sign and the low bits are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] minus_one   = {1'b0, shifted} - {3'b000, in_divisor};
    wire [13:0] minus_two   = {1'b0, shifted} - {2'b00, in_divisor, 1'b0};
    wire [13:0] minus_three = {1'b0, shifted} - {1'b0, in_divisor_triple};
    /* verilator lint_on UNUSEDSIGNAL */

    // pick the largest multiple that fits
    reg [1:0]  digit;
    reg [10:0] remainder;

    always @* begin
        if (!minus_three[13]) begin
            digit     = 2'd3;
            remainder = minus_three[10:0];
        end else if (!minus_two[13]) begin
            digit     = 2'd2;
            remainder = minus_two[10:0];
        end else if (!minus_one[13]) begin
            digit     = 2'd1;
            remainder = minus_one[10:0];
        end else begin
            digit     = 2'd0;
            remainder = shifted[10:0];
        end
    end

    // register the stage
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Data registers load every cycle; only out_valid qualifies them.
    always @(posedge clk) begin
        out_lane           <= in_lane;
        out_waited         <= in_waited;
        out_negative       <= in_negative;
        out_divisor        <= in_divisor;
        out_divisor_triple <= in_divisor_triple;
        out_remainder      <= remainder;
        out_bits           <= {in_bits[13:0], digit};
    end

endmodule
