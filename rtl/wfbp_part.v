// Backprojection partition

module wfbp_part #(
    parameter LANES = 1
) (
    input  wire                 clk_core,
    input  wire                 rst_core_n,
    input  wire                 scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]           scan_out,

    // stream chain
    input  wire                 chain_in_valid,
    input  wire [1:0]           chain_in_kind,
    input  wire [15:0]          chain_in_tag,
    input  wire [255:0]         chain_in_data,
    input  wire [8*LANES-1:0]   chain_in_lanes,
    output wire                 chain_out_valid,
    output wire [1:0]           chain_out_kind,
    output wire [15:0]          chain_out_tag,
    output wire [255:0]         chain_out_data,
    output wire [8*LANES-1:0]   chain_out_lanes,

    // result chain
    input  wire                 res_in_valid,
    output wire                 res_in_ready,
    input  wire [127:0]         res_in_data,
    input  wire [4:0]           res_in_tid,
    input  wire                 res_in_first,
    input  wire                 res_in_last,
    output wire                 res_out_valid,
    input  wire                 res_out_ready,
    output wire [127:0]         res_out_data,
    output wire [4:0]           res_out_tid,
    output wire                 res_out_first,
    output wire                 res_out_last,

    // status chain
    input  wire                 stat_in_free,
    input  wire                 stat_in_idle,
    output wire                 stat_out_free,
    output wire                 stat_out_idle
);

    // Fixed by the normalizer's pipeline; the lanes' lone-ray delay lines must match it.
    localparam NORM_LATENCY = 12;
    localparam DRAIN_PAIRS  = 16;

    // The flow stitches the scan chains.
    assign scan_out = 8'd0;

    // register the reset at the port
    reg rst;

    always @(posedge clk_core) begin
        rst <= ~rst_core_n;
    end

    // edge registers
    wire                 beat_valid;
    wire [1:0]           beat_kind;
    wire [15:0]          beat_tag;
    wire [255:0]         beat_data;
    wire [LANES-1:0]     beat_enable;
    wire [8*LANES-1:0]   beat_byte;
    wire [LANES-1:0]     lane_res_valid;
    wire [LANES-1:0]     lane_res_ready;
    wire [128*LANES-1:0] lane_res_data;
    wire [5*LANES-1:0]   lane_res_tid;
    wire [LANES-1:0]     lane_res_first;
    wire [LANES-1:0]     lane_res_last;
    wire [LANES-1:0]     lane_slot_free;
    wire [LANES-1:0]     lane_idle;
    wire [LANES-1:0]     acc_idle;

    wfbp_chain #(
        .LANES (LANES)
    ) u_chain (
        .clk             (clk_core),
        .rst             (rst),
        .chain_in_valid  (chain_in_valid),
        .chain_in_kind   (chain_in_kind),
        .chain_in_tag    (chain_in_tag),
        .chain_in_data   (chain_in_data),
        .chain_in_lanes  (chain_in_lanes),
        .chain_out_valid (chain_out_valid),
        .chain_out_kind  (chain_out_kind),
        .chain_out_tag   (chain_out_tag),
        .chain_out_data  (chain_out_data),
        .chain_out_lanes (chain_out_lanes),
        .beat_valid      (beat_valid),
        .beat_kind       (beat_kind),
        .beat_tag        (beat_tag),
        .beat_data       (beat_data),
        .beat_enable     (beat_enable),
        .beat_byte       (beat_byte),
        .res_in_valid    (res_in_valid),
        .res_in_ready    (res_in_ready),
        .res_in_data     (res_in_data),
        .res_in_tid      (res_in_tid),
        .res_in_first    (res_in_first),
        .res_in_last     (res_in_last),
        .res_out_valid   (res_out_valid),
        .res_out_ready   (res_out_ready),
        .res_out_data    (res_out_data),
        .res_out_tid     (res_out_tid),
        .res_out_first   (res_out_first),
        .res_out_last    (res_out_last),
        .lane_res_valid  (lane_res_valid),
        .lane_res_ready  (lane_res_ready),
        .lane_res_data   (lane_res_data),
        .lane_res_tid    (lane_res_tid),
        .lane_res_first  (lane_res_first),
        .lane_res_last   (lane_res_last),
        .stat_in_free    (stat_in_free),
        .stat_in_idle    (stat_in_idle),
        .stat_out_free   (stat_out_free),
        .stat_out_idle   (stat_out_idle),
        .lane_slot_free  (lane_slot_free),
        .lane_idle       (lane_idle),
        .acc_idle        (acc_idle)
    );

    // Keep the lane clocks running for a few cycles after each beat, so that an idle flag
    // registered late cannot close a gate on a beat that the lane has just taken.
    reg [1:0] beat_hold;

    always @(posedge clk_core) begin
        if (rst) begin
            beat_hold <= 2'd0;
        end else if (beat_valid) begin
            beat_hold <= 2'd3;
        end else if (beat_hold != 2'd0) begin
            beat_hold <= beat_hold - 2'd1;
        end
    end

    wire beat_recent = beat_valid | (beat_hold != 2'd0);

    // normalizer ports of all lanes
    wire [LANES-1:0]    norm_valid;
    wire [27*LANES-1:0] norm_numerator;
    wire [11*LANES-1:0] norm_denominator;
    wire [LANES-1:0]    norm_result_valid;
    wire [17*LANES-1:0] norm_result;

    // lanes and their voxel accumulators
    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            // gate the lane and its accumulator
            wire lane_clk;
            wire lane_enable = rst | beat_recent | ~lane_idle[i] | ~acc_idle[i];

            wfbp_clock_gate u_clock_gate (
                .clk         (clk_core),
                .enable      (lane_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            wire        result_valid;
            wire [16:0] result_value;
            wire        result_first;
            wire        result_xmajor;
            wire        result_add;
            wire        result_drain;
            wire [1:0]  drain_release;
            wire [4:0]  lane_number;

            wfbp_lane #(
                .NORM_LATENCY (NORM_LATENCY),
                .DRAIN_PAIRS  (DRAIN_PAIRS)
            ) u_lane (
                .clk               (lane_clk),
                .rst               (rst),
                .beat_valid        (beat_valid),
                .beat_kind         (beat_kind),
                .beat_tag          (beat_tag),
                .beat_data         (beat_data),
                .beat_enable       (beat_enable[i]),
                .beat_byte         (beat_byte[8*i +: 8]),
                .norm_valid        (norm_valid[i]),
                .norm_numerator    (norm_numerator[27*i +: 27]),
                .norm_denominator  (norm_denominator[11*i +: 11]),
                .norm_result_valid (norm_result_valid[i]),
                .norm_result       (norm_result[17*i +: 17]),
                .result_valid      (result_valid),
                .result_value      (result_value),
                .result_first      (result_first),
                .result_xmajor     (result_xmajor),
                .result_add        (result_add),
                .result_drain      (result_drain),
                /* verilator lint_off PINCONNECTEMPTY */
                .result_last_view  (),
                /* verilator lint_on PINCONNECTEMPTY */
                .drain_release     (drain_release),
                .lane_number       (lane_number),
                .slot_free         (lane_slot_free[i]),
                .lane_idle         (lane_idle[i])
            );

            wfbp_voxel_acc u_voxel_acc (
                .clk           (lane_clk),
                .rst           (rst),
                .result_valid  (result_valid),
                .result_value  (result_value),
                .result_first  (result_first),
                .result_xmajor (result_xmajor),
                .result_add    (result_add),
                .result_drain  (result_drain),
                .drain_release (drain_release),
                .lane_number   (lane_number),
                .res_valid     (lane_res_valid[i]),
                .res_ready     (lane_res_ready[i]),
                .res_data      (lane_res_data[128*i +: 128]),
                .res_tid       (lane_res_tid[5*i +: 5]),
                .res_first     (lane_res_first[i]),
                .res_last      (lane_res_last[i]),
                .acc_idle      (acc_idle[i])
            );
        end
    endgenerate

    // shared normalizer
    wire norm_clk;
    wire norm_busy;
    wire norm_enable = rst | (|norm_valid) | norm_busy;

    wfbp_clock_gate u_norm_clock_gate (
        .clk         (clk_core),
        .enable      (norm_enable),
        .test_enable (scan_en),
        .gated_clk   (norm_clk)
    );

    wfbp_normalizer #(
        .LANES (LANES)
    ) u_normalizer (
        .clk               (norm_clk),
        .rst               (rst),
        .norm_valid        (norm_valid),
        .norm_numerator    (norm_numerator),
        .norm_denominator  (norm_denominator),
        .norm_result_valid (norm_result_valid),
        .norm_result       (norm_result),
        .busy              (norm_busy)
    );

endmodule
