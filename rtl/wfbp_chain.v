// Partition edge registers

module wfbp_chain #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst,

    // stream from the west
    input  wire                 chain_in_valid,
    input  wire [1:0]           chain_in_kind,
    input  wire [15:0]          chain_in_tag,
    input  wire [255:0]         chain_in_data,
    input  wire [8*LANES-1:0]   chain_in_lanes,

    // stream to the east
    output reg                  chain_out_valid,
    output reg  [1:0]           chain_out_kind,
    output reg  [15:0]          chain_out_tag,
    output reg  [255:0]         chain_out_data,
    output reg  [8*LANES-1:0]   chain_out_lanes,

    // beat to the lanes
    output reg                  beat_valid,
    output reg  [1:0]           beat_kind,
    output reg  [15:0]          beat_tag,
    output reg  [255:0]         beat_data,
    output wire [LANES-1:0]     beat_enable,
    output wire [8*LANES-1:0]   beat_byte,

    // results from the west
    input  wire                 res_in_valid,
    output reg                  res_in_ready,
    input  wire [127:0]         res_in_data,
    input  wire [4:0]           res_in_tid,
    input  wire                 res_in_first,
    input  wire                 res_in_last,

    // results to the east
    output reg                  res_out_valid,
    input  wire                 res_out_ready,
    output reg  [127:0]         res_out_data,
    output reg  [4:0]           res_out_tid,
    output reg                  res_out_first,
    output reg                  res_out_last,

    // results from the voxel accumulators
    input  wire [LANES-1:0]     lane_res_valid,
    output wire [LANES-1:0]     lane_res_ready,
    input  wire [128*LANES-1:0] lane_res_data,
    input  wire [5*LANES-1:0]   lane_res_tid,
    input  wire [LANES-1:0]     lane_res_first,
    input  wire [LANES-1:0]     lane_res_last,

    // status
    input  wire                 stat_in_free,
    input  wire                 stat_in_idle,
    output reg                  stat_out_free,
    output reg                  stat_out_idle,
    input  wire [LANES-1:0]     lane_slot_free,
    input  wire [LANES-1:0]     lane_idle,
    input  wire [LANES-1:0]     acc_idle
);

    localparam SOURCES = LANES + 1;

    localparam [2:0] SOURCE_COUNT = SOURCES[2:0];
    localparam [1:0] LAST_SOURCE  = LANES[1:0];

    // west edge stream registers
    reg [8*LANES-1:0] beat_lanes;

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= chain_in_valid;
        end
    end

    always @(posedge clk) begin
        if (chain_in_valid) begin
            beat_kind  <= chain_in_kind;
            beat_tag   <= chain_in_tag;
            beat_data  <= chain_in_data;
            beat_lanes <= chain_in_lanes;
        end
    end

    // select each lane's enable and byte
    assign beat_enable = beat_lanes[LANES-1:0];
    assign beat_byte   = beat_data[8*LANES-1:0];

    // east edge stream registers, shifted past this partition's lanes
    always @(posedge clk) begin
        if (rst) begin
            chain_out_valid <= 1'b0;
        end else begin
            chain_out_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            chain_out_kind  <= beat_kind;
            chain_out_tag   <= beat_tag;
            chain_out_lanes <= {{LANES{1'b0}}, beat_lanes[8*LANES-1:LANES]};
            if (beat_kind == 2'd2) begin
                chain_out_data <= {{8*LANES{1'b0}}, beat_data[255:8*LANES]};
            end else begin
                chain_out_data <= beat_data;
            end
        end
    end

    // two-entry skid buffer for the west results
    reg [1:0]   skid_count;
    reg [134:0] skid_head;
    reg [134:0] skid_tail;

    wire [134:0] skid_entry = {res_in_first, res_in_last, res_in_tid, res_in_data};
    wire         skid_push  = res_in_valid & res_in_ready;
    wire         skid_pop;

    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
        end
    end

    always @(posedge clk) begin
        if (skid_pop) begin
            if (skid_count == 2'd2) begin
                skid_head <= skid_tail;
            end else begin
                skid_head <= skid_entry;
            end
        end else if (skid_push & (skid_count == 2'd0)) begin
            skid_head <= skid_entry;
        end
        if (skid_push & (skid_count != 2'd0)) begin
            skid_tail <= skid_entry;
        end
    end

    // Ready is registered, so one more beat can arrive after it falls; ready stays high only
    // while the buffer will hold at most one entry.
    wire [1:0] skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    always @(posedge clk) begin
        if (rst) begin
            res_in_ready <= 1'b0;
        end else begin
            res_in_ready <= skid_next != 2'd2;
        end
    end

    // round-robin merge, source 0 is the west neighbour
    wire       advance = ~res_out_valid | res_out_ready;
    reg  [3:0] request;
    reg  [1:0] priority_source;
    reg  [1:0] grant_source;
    reg        grant_found;
    reg  [2:0] candidate;

    always @* begin : round_robin
        integer i;

        request                = 4'd0;
        request[SOURCES-1:0]   = {lane_res_valid, skid_count != 2'd0};
        grant_found            = 1'b0;
        grant_source           = 2'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            candidate = {1'b0, priority_source} + i[2:0];
            if (candidate >= SOURCE_COUNT) begin
                candidate = candidate - SOURCE_COUNT;
            end
            if (~grant_found & request[candidate[1:0]]) begin
                grant_found  = 1'b1;
                grant_source = candidate[1:0];
            end
        end
    end

    wire grant = advance & grant_found;

    always @(posedge clk) begin
        if (rst) begin
            priority_source <= 2'd0;
        end else if (grant) begin
            priority_source <= (grant_source == LAST_SOURCE) ? 2'd0 : grant_source + 2'd1;
        end
    end

    // take the granted beat
    assign skid_pop = grant & (grant_source == 2'd0);

    genvar n;
    generate
        for (n = 0; n < LANES; n = n + 1) begin : lane_grant
            localparam [1:0] SOURCE = n + 1;

            assign lane_res_ready[n] = grant & (grant_source == SOURCE);
        end
    endgenerate

    reg [134:0] grant_entry;

    always @* begin : select_entry
        integer i;

        grant_entry = skid_head;
        for (i = 0; i < LANES; i = i + 1) begin
            if (grant_source == i[1:0] + 2'd1) begin
                grant_entry = {lane_res_first[i], lane_res_last[i], lane_res_tid[5*i +: 5], lane_res_data[128*i +: 128]};
            end
        end
    end

    // east edge result register
    always @(posedge clk) begin
        if (rst) begin
            res_out_valid <= 1'b0;
        end else if (advance) begin
            res_out_valid <= grant_found;
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            res_out_first <= grant_entry[134];
            res_out_last  <= grant_entry[133];
            res_out_tid   <= grant_entry[132:128];
            res_out_data  <= grant_entry[127:0];
        end
    end

    // status toward the west
    always @(posedge clk) begin
        if (rst) begin
            stat_out_free <= 1'b0;
            stat_out_idle <= 1'b0;
        end else begin
            stat_out_free <= stat_in_free & (&lane_slot_free);
            stat_out_idle <= stat_in_idle & (&lane_idle) & (&acc_idle);
        end
    end

endmodule
