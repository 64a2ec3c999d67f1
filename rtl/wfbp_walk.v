// Voxel walk counter

module wfbp_walk (
    input  wire       clk,
    input  wire       rst,
    input  wire       restart,
    input  wire       restart_xmajor,
    input  wire       step,
    output reg        xmajor,
    output reg  [3:0] pair_column,
    output reg  [4:0] row,
    output reg        second,
    output wire       pair_last_in_line,
    output wire       last
);

    // inner index runs along a line, outer index picks the line
    wire       line_even = xmajor ? ~row[0] : ~pair_column[0];
    wire [4:0] inner     = xmajor ? {1'b0, pair_column} : row;
    wire [4:0] inner_end = xmajor ? (line_even ? 5'd15 : 5'd0) : (line_even ? 5'd31 : 5'd0);
    wire       outer_end = xmajor ? (row == 5'd31) : (pair_column == 4'd15);

    assign pair_last_in_line = (inner == inner_end);
    assign last              = second & pair_last_in_line & outer_end;

    always @(posedge clk) begin
        if (rst) begin
            xmajor      <= 1'b1;
            pair_column <= 4'd0;
            row         <= 5'd0;
            second      <= 1'b0;
        end else if (restart) begin
            xmajor      <= restart_xmajor;
            pair_column <= 4'd0;
            row         <= 5'd0;
            second      <= 1'b0;
        end else if (step) begin
            second <= ~second;

            // advance the pair after its second voxel
            if (second) begin
                if (pair_last_in_line) begin
                    if (xmajor) begin
                        row <= row + 5'd1;
                    end else begin
                        pair_column <= pair_column + 4'd1;
                    end
                end else if (xmajor) begin
                    pair_column <= line_even ? pair_column + 4'd1 : pair_column - 4'd1;
                end else begin
                    row <= line_even ? row + 5'd1 : row - 5'd1;
                end
            end
        end
    end

endmodule
