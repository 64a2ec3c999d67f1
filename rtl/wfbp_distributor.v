// View distributor

module wfbp_distributor #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 port_reset,
    input  wire                 start,
    input  wire                 flush,
    output reg                  busy,
    output reg                  held,
    output reg                  crop_error,
    input  wire                 header_valid,
    input  wire [255:0]         header,
    output wire                 consume,
    input  wire                 proj_valid,
    output wire                 proj_ready,
    input  wire [255:0]         proj_data,
    input  wire [15:0]          proj_tag,
    output reg                  chain_a_valid,
    output reg  [1:0]           chain_a_kind,
    output reg  [15:0]          chain_a_tag,
    output reg  [255:0]         chain_a_data,
    output reg  [8*LANES-1:0]   chain_a_lanes,
    output reg                  chain_b_valid,
    output reg  [1:0]           chain_b_kind,
    output reg  [15:0]          chain_b_tag,
    output reg  [255:0]         chain_b_data,
    output reg  [8*LANES-1:0]   chain_b_lanes,
    input  wire                 stat_a_free,
    input  wire                 stat_a_idle,
    input  wire                 stat_b_free,
    input  wire                 stat_b_idle
);

    localparam TOTAL_LANES = 8 * LANES;
    localparam CHAIN_LANES = 4 * LANES;

    localparam integer LAST_LANE_VALUE = TOTAL_LANES - 1;
    localparam [4:0]   LAST_LANE       = LAST_LANE_VALUE[4:0];

    localparam [1:0] KIND_SAMPLES   = 2'd0;
    localparam [1:0] KIND_HEADER    = 2'd1;
    localparam [1:0] KIND_LANE_DATA = 2'd2;
    localparam [1:0] KIND_COMMAND   = 2'd3;

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_ADMIT       = 3'd1;
    localparam [2:0] STATE_LANE_EVEN   = 3'd2;
    localparam [2:0] STATE_LANE_ODD    = 3'd3;
    localparam [2:0] STATE_LANE_NUMBER = 3'd4;
    localparam [2:0] STATE_STREAM      = 3'd5;
    localparam [2:0] STATE_END_VIEW    = 3'd6;
    localparam [2:0] STATE_FINISH      = 3'd7;

    reg [2:0] state;
    reg       pass;
    reg       flush_pending;
    reg       last_view;

    // status from the chains
    reg free_a;
    reg free_b;
    reg idle_a;
    reg idle_b;

    // cycles since the last header and the last beat
    reg [4:0] header_gap;
    reg [4:0] beat_gap;

    // port tracking
    reg         seek_pass;
    reg         in_view;
    reg         sample_valid;
    reg [15:0]  sample_tag;
    reg [255:0] sample_data;

    // crops of the streaming view and of the next one
    reg  [8*TOTAL_LANES-1:0] crop_even;
    reg  [8*TOTAL_LANES-1:0] crop_odd;
    reg  [8*TOTAL_LANES-1:0] next_crop_even;
    reg  [8*TOTAL_LANES-1:0] next_crop_odd;
    reg                      next_valid;

    // keep the beats of the view, drop the others
    reg  proj_ready_q;
    wire accept = proj_valid & proj_ready_q;
    wire keep   = accept & (in_view | (proj_tag[14] & (proj_tag[15] | ~seek_pass)));

    // admit a view
    wire admit = (state == STATE_ADMIT) & next_valid & free_a & free_b & (header_gap == 5'd31);

    assign consume = admit;

    // Crop arithmetic

    wire signed [15:0] channel_x      = header[15:0];
    wire signed [15:0] channel_y      = header[31:16];
    wire signed [25:0] channel_origin = header[89:64];

    reg        [2:0]  crop_phase;
    reg        [4:0]  crop_lane;
    reg        [1:0]  crop_column;
    reg signed [29:0] column_step;
    reg signed [29:0] row_step;
    reg signed [29:0] span_x;
    reg signed [29:0] span_y;
    reg signed [29:0] low_offset;
    reg signed [29:0] high_offset;
    reg signed [29:0] row_position;
    reg signed [29:0] position;
    reg               position_valid;

    reg signed [29:0] centre_plus;
    reg signed [29:0] centre_minus;
    reg               centre_valid;

    reg signed [14:0] group_even;
    reg signed [17:0] end_even;
    reg signed [14:0] group_odd;
    reg signed [17:0] end_odd;
    reg               bound_valid;

    reg signed [7:0]  window_even;
    reg signed [7:0]  window_odd;
    reg signed [17:0] reach_even;
    reg signed [17:0] reach_odd;
    reg               window_valid;
    reg               window_last;
    reg               bound_last;
    reg               centre_last;

    localparam [2:0] CROP_IDLE   = 3'd0;
    localparam [2:0] CROP_SPAN   = 3'd1;
    localparam [2:0] CROP_OFFSET = 3'd2;
    localparam [2:0] CROP_LANES  = 3'd3;
    localparam [2:0] CROP_DRAIN  = 3'd4;

    // Hold a copy of the detector centre beside the crop adders. It comes from the configuration, which is fixed
    // from the start of a pass, and the copy keeps the wire from the register block out of the adders' cycle.
    reg         [23:0] centre;

    always @(posedge clk) begin
        centre <= header[215:192];
    end

    wire signed [29:0] centre_wide = {6'd0, centre};
    wire signed [29:0] zero_wide   = 30'sd0;

    // take the tile corners for both parities
    wire signed [29:0] low_even  = centre_plus + low_offset;
    wire signed [29:0] high_even = centre_plus + high_offset;
    wire signed [29:0] low_odd   = centre_minus - high_offset;
    wire signed [29:0] high_odd  = centre_minus - low_offset;

    // clamp the window start to eight bits
    wire signed [7:0]  clamp_even = (group_even > 15'sd127) ? 8'sd127 :
                                    (group_even < -15'sd128) ? -8'sd128 : group_even[7:0];
    wire signed [7:0]  clamp_odd  = (group_odd > 15'sd127) ? 8'sd127 :
                                    (group_odd < -15'sd128) ? -8'sd128 : group_odd[7:0];

    // check the fit against the window end
    wire signed [17:0] limit_even = {{7{window_even[7]}}, window_even, 3'd0} + 18'sd62;
    wire signed [17:0] limit_odd  = {{7{window_odd[7]}}, window_odd, 3'd0} + 18'sd62;
    wire               misfit     = window_valid & ((reach_even > limit_even) | (reach_odd > limit_odd));

    always @(posedge clk) begin
        if (rst) begin
            crop_phase     <= CROP_IDLE;
            crop_lane      <= 5'd0;
            crop_column    <= 2'd0;
            column_step    <= 30'sd0;
            row_step       <= 30'sd0;
            span_x         <= 30'sd0;
            span_y         <= 30'sd0;
            low_offset     <= 30'sd0;
            high_offset    <= 30'sd0;
            row_position   <= 30'sd0;
            position       <= 30'sd0;
            position_valid <= 1'b0;
            centre_plus    <= 30'sd0;
            centre_minus   <= 30'sd0;
            centre_valid   <= 1'b0;
            centre_last    <= 1'b0;
            group_even     <= 15'sd0;
            end_even       <= 18'sd0;
            group_odd      <= 15'sd0;
            end_odd        <= 18'sd0;
            bound_valid    <= 1'b0;
            bound_last     <= 1'b0;
            window_even    <= 8'sd0;
            window_odd     <= 8'sd0;
            reach_even     <= 18'sd0;
            reach_odd      <= 18'sd0;
            window_valid   <= 1'b0;
            window_last    <= 1'b0;
            next_crop_even <= {8*TOTAL_LANES{1'b0}};
            next_crop_odd  <= {8*TOTAL_LANES{1'b0}};
            next_valid     <= 1'b0;
        end else begin
            // step through the phases
            case (crop_phase)
                CROP_IDLE: begin
                    if (header_valid & ~next_valid) begin
                        column_step  <= {{9{channel_x[15]}}, channel_x, 5'd0};
                        row_step     <= {{9{channel_y[15]}}, channel_y, 5'd0};
                        span_x       <= {{9{channel_x[15]}}, channel_x, 5'd0} - {{14{channel_x[15]}}, channel_x};
                        span_y       <= {{9{channel_y[15]}}, channel_y, 5'd0} - {{14{channel_y[15]}}, channel_y};
                        row_position <= {{4{channel_origin[25]}}, channel_origin};
                        position     <= {{4{channel_origin[25]}}, channel_origin};
                        crop_phase   <= CROP_SPAN;
                    end
                end

                CROP_SPAN: begin
                    low_offset  <= ((span_x < zero_wide) ? span_x : zero_wide) + ((span_y < zero_wide) ? span_y : zero_wide);
                    high_offset <= ((span_x > zero_wide) ? span_x : zero_wide) + ((span_y > zero_wide) ? span_y : zero_wide);
                    crop_lane   <= 5'd0;
                    crop_column <= 2'd0;
                    crop_phase  <= CROP_OFFSET;
                end

                CROP_OFFSET: begin
                    position_valid <= 1'b1;
                    crop_phase     <= CROP_LANES;
                end

                CROP_LANES: begin
                    // move to the next tile in lane order
                    crop_lane   <= crop_lane + 5'd1;
                    crop_column <= crop_column + 2'd1;
                    if (crop_column == 2'd3) begin
                        row_position <= row_position + row_step;
                        position     <= row_position + row_step;
                    end else begin
                        position <= position + column_step;
                    end
                    if (crop_lane == LAST_LANE) begin
                        position_valid <= 1'b0;
                        crop_phase     <= CROP_DRAIN;
                    end
                end

                CROP_DRAIN: begin
                    if (window_last) begin
                        next_valid <= 1'b1;
                        crop_phase <= CROP_IDLE;
                    end
                end

                default: begin
                    crop_phase <= CROP_IDLE;
                end
            endcase

            // add the detector centre
            centre_plus  <= centre_wide + position;
            centre_minus <= centre_wide - position;
            centre_valid <= position_valid;
            centre_last  <= position_valid & (crop_lane == LAST_LANE);

            // keep the channel group of the low corner and the channel of the high one
            group_even  <= low_even[29:15];
            end_even    <= high_even[29:12];
            group_odd   <= low_odd[29:15];
            end_odd     <= high_odd[29:12];
            bound_valid <= centre_valid;
            bound_last  <= centre_last;

            // shift the window starts in from the top lane
            window_even  <= clamp_even;
            window_odd   <= clamp_odd;
            reach_even   <= end_even;
            reach_odd    <= end_odd;
            window_valid <= bound_valid;
            window_last  <= bound_last;
            if (bound_valid) begin
                next_crop_even <= {clamp_even, next_crop_even[8*TOTAL_LANES-1:8]};
                next_crop_odd  <= {clamp_odd, next_crop_odd[8*TOTAL_LANES-1:8]};
            end

            // hand the crops over at admission
            if (admit) begin
                next_valid <= 1'b0;
            end
        end
    end

    // Lane enables of a sample beat

    wire [TOTAL_LANES-1:0] sample_enable;
    wire [8*CHAIN_LANES-1:0] lane_bytes_a;
    wire [8*CHAIN_LANES-1:0] lane_bytes_b;

    genvar lane;
    generate
        for (lane = 0; lane < TOTAL_LANES; lane = lane + 1) begin : lane_enable
            wire [7:0] window     = sample_tag[11] ? crop_odd[8*lane +: 8] : crop_even[8*lane +: 8];
            wire [8:0] difference = {2'b00, sample_tag[6:0]} - {window[7], window};

            assign sample_enable[lane] = (difference[8:3] == 6'd0);
        end

        // select the lane-data bytes
        for (lane = 0; lane < CHAIN_LANES; lane = lane + 1) begin : lane_byte
            localparam integer LANE_B   = lane + CHAIN_LANES;
            localparam [7:0]   NUMBER_A = lane;
            localparam [7:0]   NUMBER_B = LANE_B[7:0];

            assign lane_bytes_a[8*lane +: 8] = (state == STATE_LANE_EVEN) ? crop_even[8*lane +: 8] :
                                               (state == STATE_LANE_ODD) ? crop_odd[8*lane +: 8] :
                                               NUMBER_A;
            assign lane_bytes_b[8*lane +: 8] = (state == STATE_LANE_EVEN) ? crop_even[8*(lane+CHAIN_LANES) +: 8] :
                                               (state == STATE_LANE_ODD) ? crop_odd[8*(lane+CHAIN_LANES) +: 8] :
                                               NUMBER_B;
        end
    endgenerate

    // Pass control

    wire lane_data_state = (state == STATE_LANE_EVEN) | (state == STATE_LANE_ODD) | (state == STATE_LANE_NUMBER);

    always @(posedge clk) begin
        if (rst) begin
            state         <= STATE_IDLE;
            pass          <= 1'b0;
            flush_pending <= 1'b0;
            last_view     <= 1'b0;
            busy          <= 1'b0;
            held          <= 1'b0;
            crop_error    <= 1'b0;
            crop_even     <= {8*TOTAL_LANES{1'b0}};
            crop_odd      <= {8*TOTAL_LANES{1'b0}};
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        busy  <= 1'b1;
                        pass  <= 1'b1;
                        state <= STATE_ADMIT;
                    end else if (flush) begin
                        busy          <= 1'b1;
                        flush_pending <= 1'b1;
                        state         <= STATE_LANE_NUMBER;
                    end
                end

                STATE_ADMIT: begin
                    if (admit) begin
                        crop_even <= next_crop_even;
                        crop_odd  <= next_crop_odd;
                        last_view <= header[225];
                        if (header[224]) begin
                            held <= 1'b0;
                        end
                        state <= STATE_LANE_EVEN;
                    end
                end

                STATE_LANE_EVEN: begin
                    state <= STATE_LANE_ODD;
                end

                STATE_LANE_ODD: begin
                    state <= STATE_LANE_NUMBER;
                end

                // A flush sends the lane numbers too, since a lane has none before its first view.
                STATE_LANE_NUMBER: begin
                    state <= flush_pending ? STATE_FINISH : STATE_STREAM;
                end

                STATE_STREAM: begin
                    if (sample_valid & sample_tag[13]) begin
                        state <= STATE_END_VIEW;
                    end
                end

                STATE_END_VIEW: begin
                    state <= last_view ? STATE_FINISH : STATE_ADMIT;
                end

                STATE_FINISH: begin
                    if (flush_pending) begin
                        held          <= 1'b0;
                        flush_pending <= 1'b0;
                    end else if ((beat_gap == 5'd31) & idle_a & idle_b) begin
                        busy  <= 1'b0;
                        held  <= pass;
                        pass  <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            // clear the crop error at a start, then collect misfits
            if ((state == STATE_IDLE) & start) begin
                crop_error <= 1'b0;
            end else if (misfit) begin
                crop_error <= 1'b1;
            end
        end
    end

    // Projection port

    // The ready registers take their reset value asynchronously from the reset synchronizer's output, so that the
    // port refuses beats from the assertion of the reset on, three edges before the pipelined reset reaches the
    // distributor. The synchronizer releases two edges ahead of that reset, while the state machine still holds
    // the port shut. proj_ready_q serves the distributor's own logic. The port has a register of its own that
    // holds the complement, loaded from the same next state, so that the flop's inverted output drives the port
    // and nothing else.
    wire ready_open  = (state == STATE_LANE_ODD);
    wire ready_close = keep & proj_tag[13];
    wire ready_next  = ready_open | (proj_ready_q & ~ready_close);
    reg  proj_ready_n;

    always @(posedge clk or posedge port_reset) begin
        if (port_reset) begin
            proj_ready_q <= 1'b0;
        end else begin
            proj_ready_q <= ready_next;
        end
    end

    always @(posedge clk or posedge port_reset) begin
        if (port_reset) begin
            proj_ready_n <= 1'b1;
        end else begin
            proj_ready_n <= ~ready_next;
        end
    end

    assign proj_ready = ~proj_ready_n;

    always @(posedge clk) begin
        if (rst) begin
            seek_pass    <= 1'b0;
            in_view      <= 1'b0;
            sample_valid <= 1'b0;
            sample_tag   <= 16'd0;
            sample_data  <= 256'd0;
        end else begin
            if ((state == STATE_IDLE) & start) begin
                seek_pass <= 1'b1;
            end else if (keep) begin
                seek_pass <= 1'b0;
            end

            if (keep) begin
                in_view <= ~proj_tag[13];
            end

            // register the kept beats
            sample_valid <= keep;
            if (accept) begin
                sample_tag  <= proj_tag;
                sample_data <= proj_data;
            end
        end
    end

    // Chain outputs

    wire command_state = (state == STATE_END_VIEW) | ((state == STATE_FINISH) & flush_pending);
    wire sample_state  = (state == STATE_STREAM) & sample_valid;
    wire beat          = admit | lane_data_state | sample_state | command_state;

    reg [1:0]   beat_kind;
    reg [15:0]  beat_tag;
    reg [255:0] beat_data;

    always @(*) begin
        beat_kind = KIND_SAMPLES;
        beat_tag  = sample_tag;
        beat_data = sample_data;
        if (admit) begin
            beat_kind = KIND_HEADER;
            beat_tag  = 16'd0;
            beat_data = header;
        end else if (lane_data_state) begin
            beat_kind = KIND_LANE_DATA;
            beat_tag  = {14'd0, state[1:0] - 2'd2};
            beat_data = 256'd0;
        end else if (command_state) begin
            beat_kind = KIND_COMMAND;
            beat_tag  = {15'd0, flush_pending};
            beat_data = 256'd0;
        end
    end

    // Upper enable bits of each chain reach no lane and stay low.
    wire [8*LANES-1:0] all_lanes = {{4*LANES{1'b0}}, {CHAIN_LANES{1'b1}}};
    wire [8*LANES-1:0] enable_a  = {{4*LANES{1'b0}}, sample_enable[CHAIN_LANES-1:0]};
    wire [8*LANES-1:0] enable_b  = {{4*LANES{1'b0}}, sample_enable[TOTAL_LANES-1:CHAIN_LANES]};

    always @(posedge clk) begin
        if (rst) begin
            chain_a_valid <= 1'b0;
            chain_a_kind  <= 2'd0;
            chain_a_tag   <= 16'd0;
            chain_a_data  <= 256'd0;
            chain_a_lanes <= {8*LANES{1'b0}};
            chain_b_valid <= 1'b0;
            chain_b_kind  <= 2'd0;
            chain_b_tag   <= 16'd0;
            chain_b_data  <= 256'd0;
            chain_b_lanes <= {8*LANES{1'b0}};
        end else begin
            chain_a_valid <= beat;
            chain_b_valid <= beat;
            if (beat) begin
                chain_a_kind  <= beat_kind;
                chain_a_tag   <= beat_tag;
                chain_a_lanes <= sample_state ? enable_a : all_lanes;
                chain_b_kind  <= beat_kind;
                chain_b_tag   <= beat_tag;
                chain_b_lanes <= sample_state ? enable_b : all_lanes;
                if (lane_data_state) begin
                    chain_a_data <= {{256-8*CHAIN_LANES{1'b0}}, lane_bytes_a};
                    chain_b_data <= {{256-8*CHAIN_LANES{1'b0}}, lane_bytes_b};
                end else begin
                    chain_a_data <= beat_data;
                    chain_b_data <= beat_data;
                end
            end
        end
    end

    // Status and spacing

    always @(posedge clk) begin
        if (rst) begin
            free_a     <= 1'b0;
            free_b     <= 1'b0;
            idle_a     <= 1'b0;
            idle_b     <= 1'b0;
            header_gap <= 5'd31;
            beat_gap   <= 5'd31;
        end else begin
            free_a <= stat_a_free;
            free_b <= stat_b_free;
            idle_a <= stat_a_idle;
            idle_b <= stat_b_idle;

            if (admit) begin
                header_gap <= 5'd0;
            end else if (header_gap != 5'd31) begin
                header_gap <= header_gap + 5'd1;
            end

            if (beat) begin
                beat_gap <= 5'd0;
            end else if (beat_gap != 5'd31) begin
                beat_gap <= beat_gap + 5'd1;
            end
        end
    end

endmodule
