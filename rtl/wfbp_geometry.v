// View geometry sequencer

module wfbp_geometry (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire [14:0]  config_views,
    input  wire [15:0]  config_angle_start,
    input  wire [15:0]  config_angle_step,
    input  wire [13:0]  config_ratio,
    input  wire [13:0]  config_depth,
    input  wire [9:0]   config_origin_x,
    input  wire [9:0]   config_origin_y,
    input  wire [23:0]  config_centre,
    input  wire [7:0]   config_groups,
    input  wire [15:0]  config_row_step,
    input  wire [15:0]  config_row0,
    input  wire [15:0]  config_row1,
    input  wire [15:0]  config_row2,
    input  wire [15:0]  config_row3,
    input  wire         consume,
    output reg          header_valid,
    output wire [255:0] header
);

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_FOLD     = 3'd1;
    localparam [2:0] STATE_ROTATE   = 3'd2;
    localparam [2:0] STATE_RESULT   = 3'd3;
    localparam [2:0] STATE_MULTIPLY = 3'd4;
    localparam [2:0] STATE_READY    = 3'd5;

    reg [2:0] state;

    // view state
    reg [14:0] view;
    reg [15:0] angle;
    reg [15:0] row_position0;
    reg [15:0] row_position1;
    reg [15:0] row_position2;
    reg [15:0] row_position3;
    reg        first;
    reg        last;
    reg        xmajor;

    // rotation
    reg               negate;
    reg signed [17:0] rotation_x;
    reg signed [17:0] rotation_y;
    reg signed [17:0] rotation_z;
    reg        [3:0]  iteration;
    reg signed [15:0] cosine;
    reg signed [15:0] sine;

    // serial multiplier
    reg        [2:0]  product;
    reg        [3:0]  bit_index;
    reg signed [31:0] accumulator;
    reg signed [31:0] multiplicand;
    reg        [13:0] multiplier;
    reg               high_phase;
    reg               carry_low;

    // header fields
    reg signed [15:0] channel_x;
    reg signed [15:0] channel_y;
    reg signed [15:0] depth_x;
    reg signed [15:0] depth_y;
    reg signed [25:0] channel_origin;
    reg signed [25:0] depth_origin;

    // rotation angles atan(2^-i) in units of 2 pi / 65536
    reg [17:0] arctangent;

    always @(*) begin
        case (iteration)
            4'd0:    arctangent = 18'd8192;
            4'd1:    arctangent = 18'd4836;
            4'd2:    arctangent = 18'd2555;
            4'd3:    arctangent = 18'd1297;
            4'd4:    arctangent = 18'd651;
            4'd5:    arctangent = 18'd326;
            4'd6:    arctangent = 18'd163;
            4'd7:    arctangent = 18'd81;
            4'd8:    arctangent = 18'd41;
            4'd9:    arctangent = 18'd20;
            4'd10:   arctangent = 18'd10;
            4'd11:   arctangent = 18'd5;
            4'd12:   arctangent = 18'd3;
            default: arctangent = 18'd1;
        endcase
    end

    // rotate one step
    wire signed [17:0] shifted_x = rotation_x >>> iteration;
    wire signed [17:0] shifted_y = rotation_y >>> iteration;
    wire               rotate_up = ~rotation_z[17];

    wire signed [17:0] next_x = rotate_up ? rotation_x - shifted_y : rotation_x + shifted_y;
    wire signed [17:0] next_y = rotate_up ? rotation_y + shifted_x : rotation_y - shifted_x;
    wire signed [17:0] next_z = rotate_up ? rotation_z - arctangent : rotation_z + arctangent;

    // negate and clamp the results
    wire signed [17:0] final_x = negate ? -rotation_x : rotation_x;
    wire signed [17:0] final_y = negate ? -rotation_y : rotation_y;

    wire signed [15:0] clamped_x = (final_x > 18'sd16384) ? 16'sd16384 :
                                   (final_x < -18'sd16384) ? -16'sd16384 : final_x[15:0];
    wire signed [15:0] clamped_y = (final_y > 18'sd16384) ? 16'sd16384 :
                                   (final_y < -18'sd16384) ? -16'sd16384 : final_y[15:0];

    // fold the angle into [-pi/2, pi/2)
    wire        fold         = angle[15] ^ angle[14];
    wire [15:0] folded_angle = fold ? angle + 16'd32768 : angle;

    // select the operands of each product
    reg signed [15:0] operand;
    reg        [13:0] operand_bits;
    reg        [3:0]  operand_last_bit;
    reg               operand_signed;
    reg               operand_negate;
    reg               operand_keep;

    always @(*) begin
        operand          = cosine;
        operand_bits     = config_ratio;
        operand_last_bit = 4'd13;
        operand_signed   = 1'b0;
        operand_negate   = 1'b0;
        operand_keep     = 1'b0;
        case (product)
            3'd0: begin
                operand      = cosine;
                operand_bits = config_ratio;
            end
            3'd1: begin
                operand      = sine;
                operand_bits = config_ratio;
            end
            3'd2: begin
                operand        = sine;
                operand_bits   = config_depth;
                operand_negate = 1'b1;
            end
            3'd3: begin
                operand      = cosine;
                operand_bits = config_depth;
            end
            3'd4: begin
                operand          = channel_x;
                operand_bits     = {4'd0, config_origin_x};
                operand_last_bit = 4'd9;
                operand_signed   = 1'b1;
            end
            3'd5: begin
                operand          = channel_y;
                operand_bits     = {4'd0, config_origin_y};
                operand_last_bit = 4'd9;
                operand_signed   = 1'b1;
                operand_keep     = 1'b1;
            end
            3'd6: begin
                operand          = depth_x;
                operand_bits     = {4'd0, config_origin_x};
                operand_last_bit = 4'd9;
                operand_signed   = 1'b1;
            end
            default: begin
                operand          = depth_y;
                operand_bits     = {4'd0, config_origin_y};
                operand_last_bit = 4'd9;
                operand_signed   = 1'b1;
                operand_keep     = 1'b1;
            end
        endcase
    end

    // add or subtract one partial product
    reg                subtract_last;
    reg                negate_product;
    wire               bit_last    = (bit_index == operand_last_bit);
    wire               subtract    = negate_product ^ (subtract_last & bit_last);
    wire signed [31:0] addend      = multiplier[0] ? (subtract ? ~multiplicand : multiplicand) : 32'sd0;
    wire               carry       = multiplier[0] & subtract;
    // Each partial product is added in two cycles, low half first, to keep the carry chain short.
    wire        [16:0] low_sum     = {1'b0, accumulator[15:0]} + {1'b0, addend[15:0]} + {16'd0, carry};
    wire        [15:0] high_sum    = accumulator[31:16] + addend[31:16] + {15'd0, carry_low};
    wire signed [31:0] sum         = {high_sum, accumulator[15:0]};
    wire signed [15:0] scaled      = sum[29:14];
    wire               product_end = bit_last;

    // compare magnitudes for the walk order
    wire [16:0] magnitude_x = channel_x[15] ? -{channel_x[15], channel_x} : {1'b0, channel_x};
    wire [16:0] magnitude_y = channel_y[15] ? -{channel_y[15], channel_y} : {1'b0, channel_y};

    // check for the last view
    wire last_next = ({1'b0, view} + 16'd1 == {1'b0, config_views}) | (config_views == 15'd0);

    always @(posedge clk) begin
        if (rst) begin
            state                 <= STATE_IDLE;
            header_valid          <= 1'b0;
            view                  <= 15'd0;
            angle                 <= 16'd0;
            row_position0         <= 16'd0;
            row_position1         <= 16'd0;
            row_position2         <= 16'd0;
            row_position3         <= 16'd0;
            first                 <= 1'b0;
            last                  <= 1'b0;
            xmajor                <= 1'b0;
            negate                <= 1'b0;
            rotation_x            <= 18'sd0;
            rotation_y            <= 18'sd0;
            rotation_z            <= 18'sd0;
            iteration             <= 4'd0;
            cosine                <= 16'sd0;
            sine                  <= 16'sd0;
            product               <= 3'd0;
            bit_index             <= 4'd0;
            accumulator           <= 32'sd0;
            multiplicand          <= 32'sd0;
            multiplier            <= 14'd0;
            high_phase            <= 1'b0;
            carry_low             <= 1'b0;
            subtract_last         <= 1'b0;
            negate_product        <= 1'b0;
            channel_x             <= 16'sd0;
            channel_y             <= 16'sd0;
            depth_x               <= 16'sd0;
            depth_y               <= 16'sd0;
            channel_origin        <= 26'sd0;
            depth_origin          <= 26'sd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        view          <= 15'd0;
                        angle         <= config_angle_start;
                        row_position0 <= config_row0;
                        row_position1 <= config_row1;
                        row_position2 <= config_row2;
                        row_position3 <= config_row3;
                        state         <= STATE_FOLD;
                    end
                end

                STATE_FOLD: begin
                    negate     <= fold;
                    rotation_x <= 18'sd9949;
                    rotation_y <= 18'sd0;
                    rotation_z <= {{2{folded_angle[15]}}, folded_angle};
                    iteration  <= 4'd0;
                    first      <= (view == 15'd0);
                    last       <= last_next;
                    state      <= STATE_ROTATE;
                end

                STATE_ROTATE: begin
                    rotation_x <= next_x;
                    rotation_y <= next_y;
                    rotation_z <= next_z;
                    iteration  <= iteration + 4'd1;
                    if (iteration == 4'd13) begin
                        state <= STATE_RESULT;
                    end
                end

                STATE_RESULT: begin
                    cosine  <= clamped_x;
                    sine    <= clamped_y;
                    product <= 3'd0;
                    state   <= STATE_MULTIPLY;
                    bit_index <= 4'd15;
                end

                STATE_MULTIPLY: begin
                    // Bit index 15 marks the cycle that loads a product's operands.
                    if (bit_index == 4'd15) begin
                        multiplicand   <= {{16{operand[15]}}, operand};
                        multiplier     <= operand_bits;
                        subtract_last  <= operand_signed;
                        negate_product <= operand_negate;
                        bit_index      <= 4'd0;
                        high_phase     <= 1'b0;
                        if (!operand_keep) begin
                            accumulator <= 32'sd0;
                        end
                    end else if (!high_phase) begin
                        accumulator[15:0] <= low_sum[15:0];
                        carry_low         <= low_sum[16];
                        high_phase        <= 1'b1;
                    end else begin
                        accumulator  <= sum;
                        high_phase   <= 1'b0;
                        multiplicand <= multiplicand <<< 1;
                        multiplier   <= multiplier >> 1;
                        bit_index    <= bit_index + 4'd1;
                        if (product_end) begin
                            bit_index <= 4'd15;
                            product   <= product + 3'd1;
                            case (product)
                                3'd0: channel_x <= scaled;
                                3'd1: channel_y <= scaled;
                                3'd2: depth_x   <= scaled;
                                3'd3: depth_y   <= scaled;
                                3'd5: channel_origin <= sum[25:0];
                                3'd7: depth_origin   <= sum[25:0];
                                default: begin
                                end
                            endcase
                            if (product == 3'd7) begin
                                state <= STATE_READY;
                            end
                        end
                    end
                end

                STATE_READY: begin
                    if (!header_valid) begin
                        xmajor       <= first | (magnitude_x >= magnitude_y);
                        header_valid <= 1'b1;
                    end else if (consume) begin
                        header_valid  <= 1'b0;
                        view          <= view + 15'd1;
                        angle         <= angle + config_angle_step;
                        row_position0 <= row_position0 - config_row_step;
                        row_position1 <= row_position1 - config_row_step;
                        row_position2 <= row_position2 - config_row_step;
                        row_position3 <= row_position3 - config_row_step;
                        state         <= last ? STATE_IDLE : STATE_FOLD;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign header = {
        29'd0, xmajor, last, first, config_groups, config_centre,
        row_position3, row_position2, row_position1, row_position0,
        6'd0, depth_origin, 6'd0, channel_origin,
        depth_y, depth_x, channel_y, channel_x
    };

endmodule
