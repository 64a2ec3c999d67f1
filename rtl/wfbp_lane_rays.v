// Lane ray generation

module wfbp_lane_rays (
    input  wire         clk,
    input  wire         rst,

    // view header
    input  wire         header_load,
    input  wire         header_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    // Flags and padding of the header are not geometry.
    input  wire [255:0] header_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  crops,

    // tile base
    input  wire         setup_start,
    input  wire         setup_slot,
    input  wire [4:0]   lane_number,
    output reg          setup_done,

    // walk start
    input  wire         start,
    input  wire         start_slot,
    input  wire         start_flush,
    input  wire         start_xmajor,
    input  wire         start_tag,
    output wire         walk_free,
    output wire         busy,

    // voxel record
    output wire         voxel_valid,
    input  wire         voxel_ready,
    output wire [3:0]   voxel_rays,
    output wire [35:0]  voxel_weights,
    output wire [11:0]  voxel_rows,
    output wire [31:0]  voxel_row_fractions,
    output wire [11:0]  voxel_channels,
    output wire [15:0]  voxel_channel_fractions,
    output wire         voxel_slot,
    output wire         voxel_flush,
    output wire         voxel_tag,
    output wire         voxel_first,
    output wire         voxel_last,
    output wire         voxel_pair_first
);

    // slot geometry
    reg [15:0] channel_per_x   [0:1];
    reg [15:0] channel_per_y   [0:1];
    reg [15:0] depth_per_x     [0:1];
    reg [15:0] depth_per_y     [0:1];
    reg [25:0] channel_base    [0:1];
    reg [25:0] depth_base      [0:1];
    reg [63:0] row_origins     [0:1];
    reg [23:0] detector_centre [0:1];
    reg [8:0]  limit_group     [0:1];

    // tile base setup
    reg        setup_multiply;
    reg [19:0] tile_channel_offset;
    reg [19:0] tile_depth_offset;

    // last channel pair start 8G - 2, negative when G is 0
    // Its low three bits are always 6, so each slot keeps only G - 1. Stored whole, those bits were registers that
    // synthesis folded to constants and the netlist had no match for.
    wire [8:0] header_limit_group = {1'b0, header_data[223:216]} - 9'd1;

    // capture header, then turn the origin terms into the tile's corner
    always @(posedge clk) begin
        if (header_load) begin
            channel_per_x[header_slot]   <= header_data[15:0];
            channel_per_y[header_slot]   <= header_data[31:16];
            depth_per_x[header_slot]     <= header_data[47:32];
            depth_per_y[header_slot]     <= header_data[63:48];
            channel_base[header_slot]    <= header_data[89:64];
            depth_base[header_slot]      <= header_data[121:96];
            row_origins[header_slot]     <= header_data[191:128];
            detector_centre[header_slot] <= header_data[215:192];
            limit_group[header_slot]     <= header_limit_group;
        end

        if (setup_done) begin
            channel_base[setup_slot] <= channel_base[setup_slot] + {{1{tile_channel_offset[19]}}, tile_channel_offset, 5'd0};
            depth_base[setup_slot]   <= depth_base[setup_slot] + {{1{tile_depth_offset[19]}}, tile_depth_offset, 5'd0};
        end
    end

    // tile position of the lane
    wire signed [2:0] tile_column = {1'b0, lane_number[1:0]};
    wire signed [3:0] tile_row    = {1'b0, lane_number[4:2]};

    // multiply the slopes by the tile position
    wire signed [19:0] column_channel = $signed(channel_per_x[setup_slot]) * tile_column;
    wire signed [19:0] row_channel    = $signed(channel_per_y[setup_slot]) * tile_row;
    wire signed [19:0] column_depth   = $signed(depth_per_x[setup_slot]) * tile_column;
    wire signed [19:0] row_depth      = $signed(depth_per_y[setup_slot]) * tile_row;

    always @(posedge clk) begin
        if (rst) begin
            setup_multiply <= 1'b0;
            setup_done     <= 1'b0;
        end else begin
            setup_multiply <= setup_start;
            setup_done     <= setup_multiply;
        end
    end

    always @(posedge clk) begin
        if (setup_multiply) begin
            tile_channel_offset <= column_channel + row_channel;
            tile_depth_offset   <= column_depth + row_depth;
        end
    end

    // walk
    reg        walk_active;
    reg        walk_slot;
    reg        walk_flush;
    reg        walk_tag;
    reg        walk_first;
    wire       walk_xmajor;
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the parity of the line picks the direction of a move.
    wire [3:0] walk_pair_column;
    wire [4:0] walk_row;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       walk_second;
    wire       walk_pair_last;
    wire       walk_last;

    reg        p1_valid;
    wire       p1_ready  = ~p1_valid | voxel_ready;
    wire       walk_step = walk_active & p1_ready;

    assign walk_free = ~walk_active | (walk_step & walk_last);

    wfbp_walk u_walk (
        .clk               (clk),
        .rst               (rst),
        .restart           (start),
        .restart_xmajor    (start_xmajor),
        .step              (walk_step),
        .xmajor            (walk_xmajor),
        .pair_column       (walk_pair_column),
        .row               (walk_row),
        .second            (walk_second),
        .pair_last_in_line (walk_pair_last),
        .last              (walk_last)
    );

    always @(posedge clk) begin
        if (rst) begin
            walk_active <= 1'b0;
        end else if (start) begin
            walk_active <= 1'b1;
        end else if (walk_step && walk_last) begin
            walk_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            walk_slot  <= start_slot;
            walk_flush <= start_flush;
            walk_tag   <= start_tag;
        end

        if (start) begin
            walk_first <= 1'b1;
        end else if (walk_step) begin
            walk_first <= 1'b0;
        end
    end

    // Steps between voxels are (+1, 0), (-3, 0), (-1, +1) and (-1, -1) in (x, y).
    // The last three are loaded at the start of each walk, so the coordinate loop is one add.
    reg  [17:0] channel_back;
    reg  [17:0] channel_up;
    reg  [17:0] channel_down;
    reg  [17:0] depth_back;
    reg  [17:0] depth_up;
    reg  [17:0] depth_down;

    wire [17:0] start_channel_x = {{2{channel_per_x[start_slot][15]}}, channel_per_x[start_slot]};
    wire [17:0] start_channel_y = {{2{channel_per_y[start_slot][15]}}, channel_per_y[start_slot]};
    wire [17:0] start_depth_x   = {{2{depth_per_x[start_slot][15]}}, depth_per_x[start_slot]};
    wire [17:0] start_depth_y   = {{2{depth_per_y[start_slot][15]}}, depth_per_y[start_slot]};

    // negate as inverted sums plus two
    always @(posedge clk) begin
        if (start) begin
            channel_back <= ~start_channel_x + ~{start_channel_x[16:0], 1'b0} + 18'd2;
            channel_up   <= start_channel_y - start_channel_x;
            channel_down <= ~start_channel_y + ~start_channel_x + 18'd2;
            depth_back   <= ~start_depth_x + ~{start_depth_x[16:0], 1'b0} + 18'd2;
            depth_up     <= start_depth_y - start_depth_x;
            depth_down   <= ~start_depth_y + ~start_depth_x + 18'd2;
        end
    end

    // classify the move to the next voxel
    wire line_even  = walk_xmajor ? ~walk_row[0] : ~walk_pair_column[0];
    wire move_back  = walk_second & walk_xmajor & ~walk_pair_last & ~line_even;
    wire move_up    = walk_second & (walk_xmajor ? walk_pair_last : ~walk_pair_last & line_even);
    wire move_down  = walk_second & ~walk_xmajor & ~walk_pair_last & ~line_even;

    wire [17:0] walk_channel_x = {{2{channel_per_x[walk_slot][15]}}, channel_per_x[walk_slot]};
    wire [17:0] walk_depth_x   = {{2{depth_per_x[walk_slot][15]}}, depth_per_x[walk_slot]};

    wire [17:0] channel_step = move_back ? channel_back : move_up ? channel_up : move_down ? channel_down : walk_channel_x;
    wire [17:0] depth_step   = move_back ? depth_back : move_up ? depth_up : move_down ? depth_down : walk_depth_x;

    // exact coordinates of the walk's voxel
    reg  [25:0] channel;
    reg  [25:0] depth;

    always @(posedge clk) begin
        if (start) begin
            channel <= channel_base[start_slot];
            depth   <= depth_base[start_slot];
        end else if (walk_step) begin
            channel <= channel + {{8{channel_step[17]}}, channel_step};
            depth   <= depth + {{8{depth_step[17]}}, depth_step};
        end
    end

    // channel and row coordinates of the four half-turns
    wire [26:0] centre_wide  = {3'b000, detector_centre[walk_slot]};
    wire [26:0] channel_wide = {channel[25], channel};
    wire [26:0] depth_wide   = {depth[25], depth};
    wire [63:0] walk_origins = row_origins[walk_slot];

    /* verilator lint_off UNUSEDSIGNAL */
    // The four bits below the 8-bit fractions are dropped.
    wire [26:0] channel_even = centre_wide + channel_wide;
    wire [26:0] channel_odd  = centre_wide - channel_wide;
    wire [26:0] row_turn0    = {{11{walk_origins[15]}}, walk_origins[15:0]} + depth_wide;
    wire [26:0] row_turn1    = {{11{walk_origins[31]}}, walk_origins[31:16]} - depth_wide;
    wire [26:0] row_turn2    = {{11{walk_origins[47]}}, walk_origins[47:32]} + depth_wide;
    wire [26:0] row_turn3    = {{11{walk_origins[63]}}, walk_origins[63:48]} - depth_wide;
    /* verilator lint_on UNUSEDSIGNAL */

    // voxel coordinates, bits below the fractions dropped
    reg         p1_slot;
    reg         p1_flush;
    reg         p1_tag;
    reg         p1_first;
    reg         p1_last;
    reg         p1_pair_first;
    reg  [22:0] p1_channel_even;
    reg  [22:0] p1_channel_odd;
    reg  [91:0] p1_rows;

    always @(posedge clk) begin
        if (rst) begin
            p1_valid <= 1'b0;
        end else if (p1_ready) begin
            p1_valid <= walk_active;
        end
    end

    always @(posedge clk) begin
        if (walk_step) begin
            p1_slot         <= walk_slot;
            p1_flush        <= walk_flush;
            p1_tag          <= walk_tag;
            p1_first        <= walk_first;
            p1_last         <= walk_last;
            p1_pair_first   <= ~walk_second;
            p1_channel_even <= channel_even[26:4];
            p1_channel_odd  <= channel_odd[26:4];
            p1_rows         <= {row_turn3[26:4], row_turn2[26:4], row_turn1[26:4], row_turn0[26:4]};
        end
    end

    assign busy = walk_active | p1_valid | setup_multiply | setup_done;

    // channel pair on the detector and in the window, per parity of the half-turn
    wire [15:0] p1_crops = p1_slot ? crops[31:16] : crops[15:0];
    wire [11:0] p1_limit = {limit_group[p1_slot], 3'b110};
    wire [1:0]  pair_inside;

    genvar parity;
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : channel_check
            wire [22:0] coordinate = parity ? p1_channel_odd : p1_channel_even;
            wire [14:0] whole      = coordinate[22:8];
            wire [7:0]  crop       = p1_crops[8*parity +: 8];

            // on the detector: 0 <= iu <= 8G - 2
            wire on_detector = ~whole[14] & ($signed({1'b0, whole[13:0]}) <= $signed({{3{p1_limit[11]}}, p1_limit}));

            // in the window: 0 <= iu - 8 g0 <= 62
            wire [12:0] group     = {whole[14], whole[14:3]} - {{5{crop[7]}}, crop};
            wire        in_window = (group[12:3] == 10'd0) & ~((group[2:0] == 3'd7) & (whole[2:0] == 3'd7));

            assign pair_inside[parity]               = on_detector & in_window;
            assign voxel_channels[6*parity +: 6]     = {group[2:0], whole[2:0]};
            assign voxel_channel_fractions[8*parity +: 8] = coordinate[7:0];
        end
    endgenerate

    // aperture weight and row of each half-turn
    genvar turn;
    generate
        for (turn = 0; turn < 4; turn = turn + 1) begin : row_check
            wire [22:0] rows = p1_rows[23*turn +: 23];

            // 0 < qq < 1792 also keeps 0 <= iq <= 6
            wire weighted  = (rows[22:11] == 12'd0) & (rows[10:8] != 3'd7) & (rows[10:0] != 11'd0);
            wire top_taper = rows[10:8] == 3'd6;
            wire low_taper = (rows[10:9] == 2'd0) & (~rows[8] | (rows[7:0] == 8'd0));

            assign voxel_weights[9*turn +: 9]       = top_taper ? 9'd256 - {1'b0, rows[7:0]} : low_taper ? rows[8:0] : 9'd256;
            assign voxel_rows[3*turn +: 3]          = rows[10:8];
            assign voxel_row_fractions[8*turn +: 8] = rows[7:0];
            assign voxel_rays[turn]                 = weighted & pair_inside[turn % 2] & ~p1_flush;
        end
    endgenerate

    assign voxel_valid      = p1_valid;
    assign voxel_slot       = p1_slot;
    assign voxel_flush      = p1_flush;
    assign voxel_tag        = p1_tag;
    assign voxel_first      = p1_first;
    assign voxel_last       = p1_last;
    assign voxel_pair_first = p1_pair_first;

endmodule
