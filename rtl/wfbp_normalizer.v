// Shared voxel normalizer

module wfbp_normalizer #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire [LANES-1:0]    norm_valid,
    input  wire [27*LANES-1:0] norm_numerator,
    input  wire [11*LANES-1:0] norm_denominator,
    output reg  [LANES-1:0]    norm_result_valid,
    output reg  [17*LANES-1:0] norm_result,
    output wire                busy
);

    // Three lanes need two divides per cycle, because a lane of two-ray voxels asks every second cycle.
    localparam DIVIDERS = (LANES == 3) ? 2 : 1;
    localparam STEPS    = 8;

    localparam [2:0] LANE_COUNT = LANES[2:0];

    genvar  d;
    genvar  s;

    // turn counter
    reg [1:0] turn;

    always @(posedge clk) begin
        if (rst) begin
            turn <= 2'd0;
        end else if (turn == LANE_COUNT[1:0] - 2'd1) begin
            turn <= 2'd0;
        end else begin
            turn <= turn + 2'd1;
        end
    end

    // lanes served this cycle
    wire [2*DIVIDERS-1:0] lane_select;
    reg  [LANES-1:0]      served;

    reg  [LANES-1:0]      hold_valid;
    reg  [LANES-1:0]      hold_waited;
    reg  [27*LANES-1:0]   hold_numerator;
    reg  [11*LANES-1:0]   hold_denominator;

    always @* begin : serve_lanes
        integer i;
        integer j;

        served = {LANES{1'b0}};
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = 0; j < DIVIDERS; j = j + 1) begin
                if (lane_select[2*j +: 2] == i[1:0]) begin
                    served[i] = hold_valid[i];
                end
            end
        end
    end

    // holding registers
    always @(posedge clk) begin : hold_control
        integer i;

        for (i = 0; i < LANES; i = i + 1) begin
            if (rst) begin
                hold_valid[i]  <= 1'b0;
                hold_waited[i] <= 1'b0;
            end else if (norm_valid[i]) begin
                hold_valid[i]  <= 1'b1;
                hold_waited[i] <= 1'b0;
            end else if (served[i]) begin
                hold_valid[i]  <= 1'b0;
            end else if (hold_valid[i]) begin
                hold_waited[i] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin : hold_data
        integer i;

        for (i = 0; i < LANES; i = i + 1) begin
            if (norm_valid[i]) begin
                hold_numerator[27*i +: 27]   <= norm_numerator[27*i +: 27];
                hold_denominator[11*i +: 11] <= norm_denominator[11*i +: 11];
            end
        end
    end

    // divider pipelines
    wire [DIVIDERS-1:0]    final_valid;
    wire [2*DIVIDERS-1:0]  final_lane;
    wire [DIVIDERS-1:0]    final_waited;
    wire [DIVIDERS-1:0]    final_negative;
    wire [16*DIVIDERS-1:0] final_quotient;
    wire [DIVIDERS-1:0]    divider_busy;

    generate
        for (d = 0; d < DIVIDERS; d = d + 1) begin : divider
            // pick this divider's lane
            wire [2:0] turn_sum     = {1'b0, turn} + d[2:0];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0] turn_wrapped = (turn_sum >= LANE_COUNT) ? turn_sum - LANE_COUNT : turn_sum;

            /* verilator lint_on UNUSEDSIGNAL */

            assign lane_select[2*d +: 2] = turn_wrapped[1:0];

            reg        select_valid;
            reg        select_waited;
            reg [26:0] select_numerator;
            reg [10:0] select_denominator;

            always @* begin : select_lane
                integer j;

                select_valid       = 1'b0;
                select_waited      = 1'b0;
                select_numerator   = 27'd0;
                select_denominator = 11'd0;
                for (j = 0; j < LANES; j = j + 1) begin
                    if (lane_select[2*d +: 2] == j[1:0]) begin
                        select_valid       = hold_valid[j];
                        select_waited      = hold_waited[j];
                        select_numerator   = hold_numerator[27*j +: 27];
                        select_denominator = hold_denominator[11*j +: 11];
                    end
                end
            end

            // take the magnitude and the triple divisor
            wire        select_negative  = select_numerator[26];
            wire [26:0] select_magnitude = select_negative ? 27'd0 - select_numerator : select_numerator;
            wire [12:0] select_triple    = {2'b00, select_denominator} + {1'b0, select_denominator, 1'b0};

            // The last stage's divisor and remainder are left over.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [STEPS:0]        step_valid;
            wire [2*STEPS+1:0]    step_lane;
            wire [STEPS:0]        step_waited;
            wire [STEPS:0]        step_negative;
            wire [11*STEPS+10:0]  step_divisor;
            wire [13*STEPS+12:0]  step_triple;
            wire [11*STEPS+10:0]  step_remainder;
            wire [16*STEPS+15:0]  step_bits;
            /* verilator lint_on UNUSEDSIGNAL */

            reg        entry_valid;
            reg [1:0]  entry_lane;
            reg        entry_waited;
            reg        entry_negative;
            reg [10:0] entry_divisor;
            reg [12:0] entry_triple;
            reg [26:0] entry_magnitude;

            // register the entry
            always @(posedge clk) begin
                if (rst) begin
                    entry_valid <= 1'b0;
                end else begin
                    entry_valid <= select_valid;
                end
            end

            always @(posedge clk) begin
                entry_lane      <= lane_select[2*d +: 2];
                entry_waited    <= select_waited;
                entry_negative  <= select_negative;
                entry_divisor   <= select_denominator;
                entry_triple    <= select_triple;
                entry_magnitude <= select_magnitude;
            end

            // The quotient fits 16 bits, so the top 11 magnitude bits are below the divisor.
            assign step_valid[0]         = entry_valid;
            assign step_lane[1:0]        = entry_lane;
            assign step_waited[0]        = entry_waited;
            assign step_negative[0]      = entry_negative;
            assign step_divisor[10:0]    = entry_divisor;
            assign step_triple[12:0]     = entry_triple;
            assign step_remainder[10:0]  = entry_magnitude[26:16];
            assign step_bits[15:0]       = entry_magnitude[15:0];

            for (s = 0; s < STEPS; s = s + 1) begin : step
                wfbp_divider_stage u_stage (
                    .clk                (clk),
                    .rst                (rst),
                    .in_valid           (step_valid[s]),
                    .in_lane            (step_lane[2*s +: 2]),
                    .in_waited          (step_waited[s]),
                    .in_negative        (step_negative[s]),
                    .in_divisor         (step_divisor[11*s +: 11]),
                    .in_divisor_triple  (step_triple[13*s +: 13]),
                    .in_remainder       (step_remainder[11*s +: 11]),
                    .in_bits            (step_bits[16*s +: 16]),
                    .out_valid          (step_valid[s+1]),
                    .out_lane           (step_lane[2*(s+1) +: 2]),
                    .out_waited         (step_waited[s+1]),
                    .out_negative       (step_negative[s+1]),
                    .out_divisor        (step_divisor[11*(s+1) +: 11]),
                    .out_divisor_triple (step_triple[13*(s+1) +: 13]),
                    .out_remainder      (step_remainder[11*(s+1) +: 11]),
                    .out_bits           (step_bits[16*(s+1) +: 16])
                );
            end

            assign final_valid[d]              = step_valid[STEPS];
            assign final_lane[2*d +: 2]        = step_lane[2*STEPS +: 2];
            assign final_waited[d]             = step_waited[STEPS];
            assign final_negative[d]           = step_negative[STEPS];
            assign final_quotient[16*d +: 16]  = step_bits[16*STEPS +: 16];
            assign divider_busy[d]             = entry_valid | (|step_valid[STEPS:1]);
        end
    endgenerate

    // sort results by lane
    reg [LANES-1:0]    direct_valid;
    reg [LANES-1:0]    direct_negative;
    reg [16*LANES-1:0] direct_quotient;
    reg [LANES-1:0]    early_valid;
    reg [LANES-1:0]    early_negative;
    reg [16*LANES-1:0] early_quotient;

    always @* begin : sort_results
        integer i;
        integer j;

        direct_valid    = {LANES{1'b0}};
        direct_negative = {LANES{1'b0}};
        direct_quotient = {16*LANES{1'b0}};
        early_valid     = {LANES{1'b0}};
        early_negative  = {LANES{1'b0}};
        early_quotient  = {16*LANES{1'b0}};
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = 0; j < DIVIDERS; j = j + 1) begin
                if (final_lane[2*j +: 2] == i[1:0]) begin
                    if (final_waited[j]) begin
                        direct_valid[i]              = final_valid[j];
                        direct_negative[i]           = final_negative[j];
                        direct_quotient[16*i +: 16]  = final_quotient[16*j +: 16];
                    end else begin
                        early_valid[i]               = final_valid[j];
                        early_negative[i]            = final_negative[j];
                        early_quotient[16*i +: 16]   = final_quotient[16*j +: 16];
                    end
                end
            end
        end
    end

    // Delay the voxels that got their turn at once, so every voxel takes the same time.
    reg [LANES-1:0]    delay_valid;
    reg [LANES-1:0]    delay_negative;
    reg [16*LANES-1:0] delay_quotient;

    always @(posedge clk) begin
        if (rst) begin
            delay_valid <= {LANES{1'b0}};
        end else begin
            delay_valid <= early_valid;
        end
    end

    always @(posedge clk) begin
        delay_negative <= early_negative;
        delay_quotient <= early_quotient;
    end

    // apply the sign and register per lane
    reg [LANES-1:0]    pick_negative;
    reg [16*LANES-1:0] pick_quotient;

    always @* begin : pick_results
        integer i;

        for (i = 0; i < LANES; i = i + 1) begin
            if (delay_valid[i]) begin
                pick_negative[i]            = delay_negative[i];
                pick_quotient[16*i +: 16]   = delay_quotient[16*i +: 16];
            end else begin
                pick_negative[i]            = direct_negative[i];
                pick_quotient[16*i +: 16]   = direct_quotient[16*i +: 16];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            norm_result_valid <= {LANES{1'b0}};
        end else begin
            norm_result_valid <= direct_valid | delay_valid;
        end
    end

    always @(posedge clk) begin : sign_results
        integer i;

        for (i = 0; i < LANES; i = i + 1) begin
            if (pick_negative[i]) begin
                norm_result[17*i +: 17] <= 17'd0 - {1'b0, pick_quotient[16*i +: 16]};
            end else begin
                norm_result[17*i +: 17] <= {1'b0, pick_quotient[16*i +: 16]};
            end
        end
    end

    // keep the clock running while anything is in flight
    assign busy = (|hold_valid) | (|divider_busy) | (|delay_valid) | (|norm_result_valid);

endmodule
