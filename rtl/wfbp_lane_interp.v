// Lane bilinear interpolation

module wfbp_lane_interp (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   in_flags,
    input  wire [8:0]   in_weight,
    input  wire [255:0] in_words,
    input  wire         in_row_odd,
    input  wire [2:0]   in_channel,
    input  wire [7:0]   in_channel_fraction,
    input  wire [7:0]   in_row_fraction,
    output reg  [4:0]   out_flags,
    output reg  [8:0]   out_weight,
    output reg  [15:0]  out_sample,
    output wire         busy
);

    // Each row parity holds eight channels: four of the even word, then four of the odd word.
    wire [127:0] low_row       = in_row_odd ? in_words[255:128] : in_words[127:0];
    wire [127:0] high_row      = in_row_odd ? in_words[127:0] : in_words[255:128];
    wire [2:0]   channel_right = in_channel + 3'd1;

    // align the 2 x 2 neighborhood
    wire [15:0] low_left   = low_row[16*in_channel +: 16];
    wire [15:0] low_right  = low_row[16*channel_right +: 16];
    wire [15:0] high_left  = high_row[16*in_channel +: 16];
    wire [15:0] high_right = high_row[16*channel_right +: 16];

    wire [16:0] low_slope  = {low_right[15], low_right} - {low_left[15], low_left};
    wire [16:0] high_slope = {high_right[15], high_right} - {high_left[15], high_left};

    reg  [4:0]  aligned_flags;
    reg  [8:0]  aligned_weight;
    reg  [7:0]  aligned_channel_fraction;
    reg  [7:0]  aligned_row_fraction;
    reg  [15:0] aligned_low;
    reg  [16:0] aligned_low_slope;
    reg  [15:0] aligned_high;
    reg  [16:0] aligned_high_slope;

    always @(posedge clk) begin
        aligned_weight           <= in_weight;
        aligned_channel_fraction <= in_channel_fraction;
        aligned_row_fraction     <= in_row_fraction;
        aligned_low              <= low_left;
        aligned_low_slope        <= low_slope;
        aligned_high             <= high_left;
        aligned_high_slope       <= high_slope;
    end

    // multiply the channel slopes by the fraction, a nibble at a time
    wire signed [4:0]  channel_fine   = {1'b0, aligned_channel_fraction[3:0]};
    wire signed [4:0]  channel_coarse = {1'b0, aligned_channel_fraction[7:4]};
    wire signed [20:0] low_fine       = $signed(aligned_low_slope) * channel_fine;
    wire signed [20:0] low_coarse     = $signed(aligned_low_slope) * channel_coarse;
    wire signed [20:0] high_fine      = $signed(aligned_high_slope) * channel_fine;
    wire signed [20:0] high_coarse    = $signed(aligned_high_slope) * channel_coarse;

    reg  [4:0]  channel_part_flags;
    reg  [8:0]  channel_part_weight;
    reg  [7:0]  channel_part_row_fraction;
    reg  [15:0] channel_part_low;
    reg  [15:0] channel_part_high;
    reg  [20:0] channel_part_low_fine;
    reg  [20:0] channel_part_low_coarse;
    reg  [20:0] channel_part_high_fine;
    reg  [20:0] channel_part_high_coarse;

    always @(posedge clk) begin
        channel_part_weight       <= aligned_weight;
        channel_part_row_fraction <= aligned_row_fraction;
        channel_part_low          <= aligned_low;
        channel_part_high         <= aligned_high;
        channel_part_low_fine     <= low_fine;
        channel_part_low_coarse   <= low_coarse;
        channel_part_high_fine    <= high_fine;
        channel_part_high_coarse  <= high_coarse;
    end

    // interpolate along the channel: x0 * 256 + (x1 - x0) * fu
    wire [24:0] low_lerp = {channel_part_low[15], channel_part_low, 8'd0}
                         + {{4{channel_part_low_fine[20]}}, channel_part_low_fine}
                         + {channel_part_low_coarse, 4'd0};
    wire [24:0] high_lerp = {channel_part_high[15], channel_part_high, 8'd0}
                          + {{4{channel_part_high_fine[20]}}, channel_part_high_fine}
                          + {channel_part_high_coarse, 4'd0};

    reg  [4:0]  channel_lerp_flags;
    reg  [8:0]  channel_lerp_weight;
    reg  [7:0]  channel_lerp_row_fraction;
    reg  [24:0] channel_lerp_low;
    reg  [24:0] channel_lerp_high;

    always @(posedge clk) begin
        channel_lerp_weight       <= channel_part_weight;
        channel_lerp_row_fraction <= channel_part_row_fraction;
        channel_lerp_low          <= low_lerp;
        channel_lerp_high         <= high_lerp;
    end

    // take the row slope
    reg  [4:0]  row_slope_flags;
    reg  [8:0]  row_slope_weight;
    reg  [7:0]  row_slope_fraction;
    reg  [24:0] row_slope_low;
    reg  [25:0] row_slope;

    always @(posedge clk) begin
        row_slope_weight   <= channel_lerp_weight;
        row_slope_fraction <= channel_lerp_row_fraction;
        row_slope_low      <= channel_lerp_low;
        row_slope          <= {channel_lerp_high[24], channel_lerp_high} - {channel_lerp_low[24], channel_lerp_low};
    end

    // multiply the row slope by the fraction, a nibble at a time
    wire signed [4:0]  row_fine   = {1'b0, row_slope_fraction[3:0]};
    wire signed [4:0]  row_coarse = {1'b0, row_slope_fraction[7:4]};
    wire signed [29:0] row_fine_part   = $signed(row_slope) * row_fine;
    wire signed [29:0] row_coarse_part = $signed(row_slope) * row_coarse;

    reg  [4:0]  row_part_flags;
    reg  [8:0]  row_part_weight;
    reg  [24:0] row_part_low;
    reg  [29:0] row_part_fine;
    reg  [29:0] row_part_coarse;

    always @(posedge clk) begin
        row_part_weight <= row_slope_weight;
        row_part_low    <= row_slope_low;
        row_part_fine   <= row_fine_part;
        row_part_coarse <= row_coarse_part;
    end

    // interpolate along the row: a0 * 256 + (a1 - a0) * fq, then p = a >>> 16
    /* verilator lint_off UNUSEDSIGNAL */
    // p keeps bits 31 to 16, and a always fits 32 bits.
    wire [33:0] row_lerp = {row_part_low[24], row_part_low, 8'd0}
                         + {{4{row_part_fine[29]}}, row_part_fine}
                         + {row_part_coarse, 4'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        out_weight <= row_part_weight;
        out_sample <= row_lerp[31:16];
    end

    // record flags, reset at every stage
    always @(posedge clk) begin
        if (rst) begin
            aligned_flags      <= 5'd0;
            channel_part_flags <= 5'd0;
            channel_lerp_flags <= 5'd0;
            row_slope_flags    <= 5'd0;
            row_part_flags     <= 5'd0;
            out_flags          <= 5'd0;
        end else begin
            aligned_flags      <= in_flags;
            channel_part_flags <= aligned_flags;
            channel_lerp_flags <= channel_part_flags;
            row_slope_flags    <= channel_lerp_flags;
            row_part_flags     <= row_slope_flags;
            out_flags          <= row_part_flags;
        end
    end

    assign busy = (|aligned_flags[1:0]) | (|channel_part_flags[1:0]) | (|channel_lerp_flags[1:0])
                | (|row_slope_flags[1:0]) | (|row_part_flags[1:0]) | (|out_flags[1:0]);

endmodule
