// Lane weighting and voxel results

module wfbp_lane_weight #(
    parameter NORM_LATENCY = 16
) (
    input  wire        clk,
    input  wire        rst,

    // interpolated ray
    input  wire [4:0]  in_flags,
    input  wire [8:0]  in_weight,
    input  wire [15:0] in_sample,

    // view flags by walk tag, {last view, drain, add, x-major} each
    input  wire [7:0]  view_flags,

    // normalizer
    output reg         norm_valid,
    output reg  [26:0] norm_numerator,
    output reg  [10:0] norm_denominator,
    input  wire        norm_result_valid,
    input  wire [16:0] norm_result,

    // voxel result
    output reg         result_valid,
    output reg  [16:0] result_value,
    output reg         result_first,
    output reg         result_xmajor,
    output reg         result_add,
    output reg         result_drain,
    output reg         result_last_view,
    output reg         result_walk_end,
    output wire        busy
);

    // multiply by the weight, a nibble at a time
    wire signed [4:0]  weight_fine   = {1'b0, in_weight[3:0]};
    wire signed [4:0]  weight_coarse = {1'b0, in_weight[7:4]};
    wire signed [19:0] sample_fine   = $signed(in_sample) * weight_fine;
    wire signed [19:0] sample_coarse = $signed(in_sample) * weight_coarse;

    reg  [4:0]  part_flags;
    reg  [8:0]  part_weight;
    reg  [15:0] part_sample;
    reg  [19:0] part_fine;
    reg  [19:0] part_coarse;

    always @(posedge clk) begin
        part_weight <= in_weight;
        part_sample <= in_sample;
        part_fine   <= sample_fine;
        part_coarse <= sample_coarse;
    end

    // A weight of 256 has zero low bits, so its product is a shift.
    wire [24:0] weighted_sample = part_weight[8] ? {part_sample[15], part_sample, 8'd0}
                                                 : {{5{part_fine[19]}}, part_fine} + {part_coarse[19], part_coarse, 4'd0};

    reg  [4:0]  weighted_flags;
    reg  [8:0]  weighted_weight;
    reg  [15:0] weighted_sample_alone;
    reg  [24:0] weighted_product;

    always @(posedge clk) begin
        weighted_weight       <= part_weight;
        weighted_sample_alone <= part_sample;
        weighted_product      <= weighted_sample;
    end

    // accumulate N and D, cleared by the voxel's first ray
    wire weighted_read  = weighted_flags[0];
    wire weighted_done  = weighted_flags[1];
    wire weighted_first = weighted_flags[2];
    wire weighted_norm  = weighted_flags[3];

    reg         sum_done;
    reg         sum_read;
    reg         sum_tag;
    reg  [15:0] sum_sample;

    always @(posedge clk) begin
        if (weighted_read) begin
            if (weighted_first) begin
                norm_numerator   <= {{2{weighted_product[24]}}, weighted_product};
                norm_denominator <= {2'b00, weighted_weight};
            end else begin
                norm_numerator   <= norm_numerator + {{2{weighted_product[24]}}, weighted_product};
                norm_denominator <= norm_denominator + {2'b00, weighted_weight};
            end
        end

        sum_read   <= weighted_read;
        sum_tag    <= weighted_flags[4];
        sum_sample <= weighted_sample_alone;
    end

    always @(posedge clk) begin
        if (rst) begin
            part_flags     <= 5'd0;
            weighted_flags <= 5'd0;
            sum_done       <= 1'b0;
            norm_valid     <= 1'b0;
        end else begin
            part_flags     <= in_flags;
            weighted_flags <= part_flags;
            sum_done       <= weighted_done;
            norm_valid     <= weighted_done & weighted_norm;
        end
    end

    // Lone and empty voxels wait as long as the divide, so results keep walk order.
    reg  [NORM_LATENCY-1:0]    delay_valid;
    reg  [NORM_LATENCY-1:0]    delay_tag;
    reg  [16*NORM_LATENCY-1:0] delay_value;

    wire [15:0] lone_value = sum_read ? sum_sample : 16'd0;

    always @(posedge clk) begin
        if (rst) begin
            delay_valid <= {NORM_LATENCY{1'b0}};
        end else begin
            delay_valid <= {delay_valid[NORM_LATENCY-2:0], sum_done};
        end
    end

    always @(posedge clk) begin
        delay_tag   <= {delay_tag[NORM_LATENCY-2:0], sum_tag};
        delay_value <= {delay_value[16*NORM_LATENCY-17:0], lone_value};
    end

    // merge with the quotients
    wire        merge_valid = delay_valid[NORM_LATENCY-1];
    wire        merge_tag   = delay_tag[NORM_LATENCY-1];
    wire [15:0] merge_lone  = delay_value[16*NORM_LATENCY-1 -: 16];
    wire [3:0]  merge_flags = merge_tag ? view_flags[7:4] : view_flags[3:0];

    // count voxels to mark the last of a walk; a new tag starts a walk
    reg        last_tag;
    reg  [9:0] voxel_count;
    wire       merge_first = merge_tag != last_tag;

    always @(posedge clk) begin
        if (rst) begin
            last_tag    <= 1'b0;
            voxel_count <= 10'd0;
        end else if (merge_valid) begin
            last_tag    <= merge_tag;
            voxel_count <= merge_first ? 10'd1 : voxel_count + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            result_valid     <= 1'b0;
            result_first     <= 1'b0;
            result_xmajor    <= 1'b0;
            result_add       <= 1'b0;
            result_drain     <= 1'b0;
            result_last_view <= 1'b0;
            result_walk_end  <= 1'b0;
        end else begin
            result_valid     <= merge_valid;
            result_first     <= merge_valid & merge_first;
            result_walk_end  <= merge_valid & ~merge_first & (voxel_count == 10'd1023);

            // hold the view flags between results
            if (merge_valid) begin
                result_xmajor    <= merge_flags[0];
                result_add       <= merge_flags[1];
                result_drain     <= merge_flags[2];
                result_last_view <= merge_flags[3];
            end
        end
    end

    always @(posedge clk) begin
        result_value <= norm_result_valid ? norm_result : {merge_lone[15], merge_lone};
    end

    assign busy = (|part_flags[1:0]) | (|weighted_flags[1:0]) | sum_done | (|delay_valid) | result_valid;

endmodule
