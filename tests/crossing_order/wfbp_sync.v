// Synchronizer with a path delay per bit

`timescale 1ns/1ps

module wfbp_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] arrived;
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    integer         first_bit;
    integer         index;

    // enrol the bits with the testbench
    initial begin
        first_bit = crossing_order_tb.sync_bits;
        crossing_order_tb.sync_bits = first_bit + WIDTH;
        for (index = 0; index < WIDTH; index = index + 1) begin
            crossing_order_tb.bit_name[first_bit + index] = $sformatf("%m[%0d]", index);
        end
    end

    // Delay each bit by the crossing's full bound or by nothing, as the testbench chooses at each change;
    // the intra-assignment delay keeps every change, as a wire would.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : path
            always @(d[bit_index]) begin
                if (crossing_order_tb.is_late(first_bit + bit_index)) begin
                    arrived[bit_index] <= #(1.0) d[bit_index];
                end else begin
                    arrived[bit_index] <= d[bit_index];
                end
            end
        end
    endgenerate

    // two flops
    always @(posedge clk) begin
        if (rst) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= arrived;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
