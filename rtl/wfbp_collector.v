// Result collector

module wfbp_collector (
    input  wire         clk,
    input  wire         rst,
    input  wire         res_a_valid,
    output wire         res_a_ready,
    input  wire [127:0] res_a_data,
    input  wire [4:0]   res_a_tid,
    input  wire         res_a_first,
    input  wire         res_a_last,
    input  wire         res_b_valid,
    output wire         res_b_ready,
    input  wire [127:0] res_b_data,
    input  wire [4:0]   res_b_tid,
    input  wire         res_b_first,
    input  wire         res_b_last,
    output reg          vox_tvalid,
    input  wire         vox_tready,
    output reg  [127:0] vox_tdata,
    output reg  [4:0]   vox_tid,
    output reg          vox_tuser,
    output reg          vox_tlast
);

    wire         valid_a;
    wire         valid_b;
    wire [134:0] beat_a;
    wire [134:0] beat_b;
    reg          prefer_b;

    // take the next beat when the port is empty or moving
    wire load    = ~vox_tvalid | vox_tready;
    wire grant_b = valid_b & (prefer_b | ~valid_a);
    wire grant_a = valid_a & ~grant_b;
    wire pop_a   = load & grant_a;
    wire pop_b   = load & grant_b;

    wire [134:0] beat = grant_b ? beat_b : beat_a;

    wfbp_collector_buffer #(
        .WIDTH (135)
    ) u_buffer_a (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (res_a_valid),
        .in_ready  (res_a_ready),
        .in_data   ({res_a_last, res_a_first, res_a_tid, res_a_data}),
        .out_valid (valid_a),
        .out_pop   (pop_a),
        .out_data  (beat_a)
    );

    wfbp_collector_buffer #(
        .WIDTH (135)
    ) u_buffer_b (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (res_b_valid),
        .in_ready  (res_b_ready),
        .in_data   ({res_b_last, res_b_first, res_b_tid, res_b_data}),
        .out_valid (valid_b),
        .out_pop   (pop_b),
        .out_data  (beat_b)
    );

    // alternate between the chains
    always @(posedge clk) begin
        if (rst) begin
            prefer_b <= 1'b0;
        end else if (load & valid_a & valid_b) begin
            prefer_b <= ~grant_b;
        end
    end

    // drive the port registers
    always @(posedge clk) begin
        if (rst) begin
            vox_tvalid <= 1'b0;
            vox_tdata  <= 128'd0;
            vox_tid    <= 5'd0;
            vox_tuser  <= 1'b0;
            vox_tlast  <= 1'b0;
        end else if (load) begin
            vox_tvalid <= valid_a | valid_b;
            if (valid_a | valid_b) begin
                vox_tdata <= beat[127:0];
                vox_tid   <= beat[132:128];
                vox_tuser <= beat[133];
                vox_tlast <= beat[134];
            end
        end
    end

endmodule
