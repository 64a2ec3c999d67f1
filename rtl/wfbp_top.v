// Backprojector top level

module wfbp_top (
    input  wire         clk_core,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_reg_n,
    input  wire         proj_valid,
    output wire         proj_ready,
    input  wire [255:0] proj_data,
    input  wire [15:0]  proj_tag,
    output wire         vox_tvalid,
    input  wire         vox_tready,
    output wire [127:0] vox_tdata,
    output wire [4:0]   vox_tid,
    output wire         vox_tuser,
    output wire         vox_tlast,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [67:0]  scan_in,
    output wire [67:0]  scan_out
);

    // Must match the default of wfbp_part, which is instantiated without an override.
    localparam LANES = 1;

    // Resets

    wire rst_core;
    wire rst_reg;

    wfbp_reset_sync u_reset_core (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .scan_mode (scan_mode),
        .rst       (rst_core)
    );

    wfbp_reset_sync u_reset_reg (
        .clk       (clk_reg),
        .reset_n   (rst_reg_n),
        .scan_mode (scan_mode),
        .rst       (rst_reg)
    );

    // Pipeline the core reset in two stages to the top's units and to the partition ports.
    // Each partition registers it once more, so the partitions leave reset one cycle after
    // the top's units.
    reg       core_reset_stage;
    reg [7:0] part_reset_n;
    reg       distributor_reset;
    reg       geometry_reset;
    reg       collector_reset;
    reg       registers_reset;

    always @(posedge clk_core) begin
        core_reset_stage  <= rst_core;
        part_reset_n      <= {8{~core_reset_stage}};
        distributor_reset <= core_reset_stage;
        geometry_reset    <= core_reset_stage;
        collector_reset   <= core_reset_stage;
        registers_reset   <= core_reset_stage;
    end

    // Registers

    wire        start;
    wire        flush;
    wire        busy;
    wire        held;
    wire        crop_error;
    wire [14:0] config_views;
    wire [15:0] config_angle_start;
    wire [15:0] config_angle_step;
    wire [13:0] config_ratio;
    wire [13:0] config_depth;
    wire [9:0]  config_origin_x;
    wire [9:0]  config_origin_y;
    wire [23:0] config_centre;
    wire [7:0]  config_groups;
    wire [15:0] config_row_step;
    wire [15:0] config_row0;
    wire [15:0] config_row1;
    wire [15:0] config_row2;
    wire [15:0] config_row3;

    wfbp_regs u_regs (
        .clk_reg            (clk_reg),
        .rst_reg            (rst_reg),
        .clk_core           (clk_core),
        .rst_core           (registers_reset),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .start              (start),
        .flush              (flush),
        .config_views       (config_views),
        .config_angle_start (config_angle_start),
        .config_angle_step  (config_angle_step),
        .config_ratio       (config_ratio),
        .config_depth       (config_depth),
        .config_origin_x    (config_origin_x),
        .config_origin_y    (config_origin_y),
        .config_centre      (config_centre),
        .config_groups      (config_groups),
        .config_row_step    (config_row_step),
        .config_row0        (config_row0),
        .config_row1        (config_row1),
        .config_row2        (config_row2),
        .config_row3        (config_row3),
        .busy               (busy),
        .held               (held),
        .crop_error         (crop_error)
    );

    // Geometry and distributor

    wire         header_valid;
    wire [255:0] header;
    wire         consume;

    wfbp_geometry u_geometry (
        .clk                (clk_core),
        .rst                (geometry_reset),
        .start              (start),
        .config_views       (config_views),
        .config_angle_start (config_angle_start),
        .config_angle_step  (config_angle_step),
        .config_ratio       (config_ratio),
        .config_depth       (config_depth),
        .config_origin_x    (config_origin_x),
        .config_origin_y    (config_origin_y),
        .config_centre      (config_centre),
        .config_groups      (config_groups),
        .config_row_step    (config_row_step),
        .config_row0        (config_row0),
        .config_row1        (config_row1),
        .config_row2        (config_row2),
        .config_row3        (config_row3),
        .consume            (consume),
        .header_valid       (header_valid),
        .header             (header)
    );

    // stream chain links, index = partition fed
    wire               chain_valid [0:7];
    wire [1:0]         chain_kind  [0:7];
    wire [15:0]        chain_tag   [0:7];
    wire [255:0]       chain_data  [0:7];
    wire [8*LANES-1:0] chain_lanes [0:7];

    // status links, index = partition driving
    wire [7:0] status_free;
    wire [7:0] status_idle;

    wfbp_distributor #(
        .LANES (LANES)
    ) u_distributor (
        .clk           (clk_core),
        .rst           (distributor_reset),
        .port_reset    (rst_core),
        .start         (start),
        .flush         (flush),
        .busy          (busy),
        .held          (held),
        .crop_error    (crop_error),
        .header_valid  (header_valid),
        .header        (header),
        .consume       (consume),
        .proj_valid    (proj_valid),
        .proj_ready    (proj_ready),
        .proj_data     (proj_data),
        .proj_tag      (proj_tag),
        .chain_a_valid (chain_valid[0]),
        .chain_a_kind  (chain_kind[0]),
        .chain_a_tag   (chain_tag[0]),
        .chain_a_data  (chain_data[0]),
        .chain_a_lanes (chain_lanes[0]),
        .chain_b_valid (chain_valid[4]),
        .chain_b_kind  (chain_kind[4]),
        .chain_b_tag   (chain_tag[4]),
        .chain_b_data  (chain_data[4]),
        .chain_b_lanes (chain_lanes[4]),
        .stat_a_free   (status_free[0]),
        .stat_a_idle   (status_idle[0]),
        .stat_b_free   (status_free[4]),
        .stat_b_idle   (status_idle[4])
    );

    // Partitions

    // result links, index = partition driving plus one
    wire         result_valid [1:8];
    wire         result_ready [1:8];
    wire [127:0] result_data  [1:8];
    wire [4:0]   result_tid   [1:8];
    wire         result_first [1:8];
    wire         result_last  [1:8];

    wfbp_part u_part0 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0]),
        .chain_in_valid  (chain_valid[0]),
        .chain_in_kind   (chain_kind[0]),
        .chain_in_tag    (chain_tag[0]),
        .chain_in_data   (chain_data[0]),
        .chain_in_lanes  (chain_lanes[0]),
        .chain_out_valid (chain_valid[1]),
        .chain_out_kind  (chain_kind[1]),
        .chain_out_tag   (chain_tag[1]),
        .chain_out_data  (chain_data[1]),
        .chain_out_lanes (chain_lanes[1]),
        .res_in_valid    (1'b0),
        .res_in_ready    (),
        .res_in_data     (128'd0),
        .res_in_tid      (5'd0),
        .res_in_first    (1'b0),
        .res_in_last     (1'b0),
        .res_out_valid   (result_valid[1]),
        .res_out_ready   (result_ready[1]),
        .res_out_data    (result_data[1]),
        .res_out_tid     (result_tid[1]),
        .res_out_first   (result_first[1]),
        .res_out_last    (result_last[1]),
        .stat_in_free    (status_free[1]),
        .stat_in_idle    (status_idle[1]),
        .stat_out_free   (status_free[0]),
        .stat_out_idle   (status_idle[0])
    );

    wfbp_part u_part1 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8]),
        .chain_in_valid  (chain_valid[1]),
        .chain_in_kind   (chain_kind[1]),
        .chain_in_tag    (chain_tag[1]),
        .chain_in_data   (chain_data[1]),
        .chain_in_lanes  (chain_lanes[1]),
        .chain_out_valid (chain_valid[2]),
        .chain_out_kind  (chain_kind[2]),
        .chain_out_tag   (chain_tag[2]),
        .chain_out_data  (chain_data[2]),
        .chain_out_lanes (chain_lanes[2]),
        .res_in_valid    (result_valid[1]),
        .res_in_ready    (result_ready[1]),
        .res_in_data     (result_data[1]),
        .res_in_tid      (result_tid[1]),
        .res_in_first    (result_first[1]),
        .res_in_last     (result_last[1]),
        .res_out_valid   (result_valid[2]),
        .res_out_ready   (result_ready[2]),
        .res_out_data    (result_data[2]),
        .res_out_tid     (result_tid[2]),
        .res_out_first   (result_first[2]),
        .res_out_last    (result_last[2]),
        .stat_in_free    (status_free[2]),
        .stat_in_idle    (status_idle[2]),
        .stat_out_free   (status_free[1]),
        .stat_out_idle   (status_idle[1])
    );

    wfbp_part u_part2 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16]),
        .chain_in_valid  (chain_valid[2]),
        .chain_in_kind   (chain_kind[2]),
        .chain_in_tag    (chain_tag[2]),
        .chain_in_data   (chain_data[2]),
        .chain_in_lanes  (chain_lanes[2]),
        .chain_out_valid (chain_valid[3]),
        .chain_out_kind  (chain_kind[3]),
        .chain_out_tag   (chain_tag[3]),
        .chain_out_data  (chain_data[3]),
        .chain_out_lanes (chain_lanes[3]),
        .res_in_valid    (result_valid[2]),
        .res_in_ready    (result_ready[2]),
        .res_in_data     (result_data[2]),
        .res_in_tid      (result_tid[2]),
        .res_in_first    (result_first[2]),
        .res_in_last     (result_last[2]),
        .res_out_valid   (result_valid[3]),
        .res_out_ready   (result_ready[3]),
        .res_out_data    (result_data[3]),
        .res_out_tid     (result_tid[3]),
        .res_out_first   (result_first[3]),
        .res_out_last    (result_last[3]),
        .stat_in_free    (status_free[3]),
        .stat_in_idle    (status_idle[3]),
        .stat_out_free   (status_free[2]),
        .stat_out_idle   (status_idle[2])
    );

    wfbp_part u_part3 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24]),
        .chain_in_valid  (chain_valid[3]),
        .chain_in_kind   (chain_kind[3]),
        .chain_in_tag    (chain_tag[3]),
        .chain_in_data   (chain_data[3]),
        .chain_in_lanes  (chain_lanes[3]),
        .chain_out_valid (),
        .chain_out_kind  (),
        .chain_out_tag   (),
        .chain_out_data  (),
        .chain_out_lanes (),
        .res_in_valid    (result_valid[3]),
        .res_in_ready    (result_ready[3]),
        .res_in_data     (result_data[3]),
        .res_in_tid      (result_tid[3]),
        .res_in_first    (result_first[3]),
        .res_in_last     (result_last[3]),
        .res_out_valid   (result_valid[4]),
        .res_out_ready   (result_ready[4]),
        .res_out_data    (result_data[4]),
        .res_out_tid     (result_tid[4]),
        .res_out_first   (result_first[4]),
        .res_out_last    (result_last[4]),
        .stat_in_free    (1'b1),
        .stat_in_idle    (1'b1),
        .stat_out_free   (status_free[3]),
        .stat_out_idle   (status_idle[3])
    );

    wfbp_part u_part4 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[39:32]),
        .scan_out        (scan_out[39:32]),
        .chain_in_valid  (chain_valid[4]),
        .chain_in_kind   (chain_kind[4]),
        .chain_in_tag    (chain_tag[4]),
        .chain_in_data   (chain_data[4]),
        .chain_in_lanes  (chain_lanes[4]),
        .chain_out_valid (chain_valid[5]),
        .chain_out_kind  (chain_kind[5]),
        .chain_out_tag   (chain_tag[5]),
        .chain_out_data  (chain_data[5]),
        .chain_out_lanes (chain_lanes[5]),
        .res_in_valid    (1'b0),
        .res_in_ready    (),
        .res_in_data     (128'd0),
        .res_in_tid      (5'd0),
        .res_in_first    (1'b0),
        .res_in_last     (1'b0),
        .res_out_valid   (result_valid[5]),
        .res_out_ready   (result_ready[5]),
        .res_out_data    (result_data[5]),
        .res_out_tid     (result_tid[5]),
        .res_out_first   (result_first[5]),
        .res_out_last    (result_last[5]),
        .stat_in_free    (status_free[5]),
        .stat_in_idle    (status_idle[5]),
        .stat_out_free   (status_free[4]),
        .stat_out_idle   (status_idle[4])
    );

    wfbp_part u_part5 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[47:40]),
        .scan_out        (scan_out[47:40]),
        .chain_in_valid  (chain_valid[5]),
        .chain_in_kind   (chain_kind[5]),
        .chain_in_tag    (chain_tag[5]),
        .chain_in_data   (chain_data[5]),
        .chain_in_lanes  (chain_lanes[5]),
        .chain_out_valid (chain_valid[6]),
        .chain_out_kind  (chain_kind[6]),
        .chain_out_tag   (chain_tag[6]),
        .chain_out_data  (chain_data[6]),
        .chain_out_lanes (chain_lanes[6]),
        .res_in_valid    (result_valid[5]),
        .res_in_ready    (result_ready[5]),
        .res_in_data     (result_data[5]),
        .res_in_tid      (result_tid[5]),
        .res_in_first    (result_first[5]),
        .res_in_last     (result_last[5]),
        .res_out_valid   (result_valid[6]),
        .res_out_ready   (result_ready[6]),
        .res_out_data    (result_data[6]),
        .res_out_tid     (result_tid[6]),
        .res_out_first   (result_first[6]),
        .res_out_last    (result_last[6]),
        .stat_in_free    (status_free[6]),
        .stat_in_idle    (status_idle[6]),
        .stat_out_free   (status_free[5]),
        .stat_out_idle   (status_idle[5])
    );

    wfbp_part u_part6 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[55:48]),
        .scan_out        (scan_out[55:48]),
        .chain_in_valid  (chain_valid[6]),
        .chain_in_kind   (chain_kind[6]),
        .chain_in_tag    (chain_tag[6]),
        .chain_in_data   (chain_data[6]),
        .chain_in_lanes  (chain_lanes[6]),
        .chain_out_valid (chain_valid[7]),
        .chain_out_kind  (chain_kind[7]),
        .chain_out_tag   (chain_tag[7]),
        .chain_out_data  (chain_data[7]),
        .chain_out_lanes (chain_lanes[7]),
        .res_in_valid    (result_valid[6]),
        .res_in_ready    (result_ready[6]),
        .res_in_data     (result_data[6]),
        .res_in_tid      (result_tid[6]),
        .res_in_first    (result_first[6]),
        .res_in_last     (result_last[6]),
        .res_out_valid   (result_valid[7]),
        .res_out_ready   (result_ready[7]),
        .res_out_data    (result_data[7]),
        .res_out_tid     (result_tid[7]),
        .res_out_first   (result_first[7]),
        .res_out_last    (result_last[7]),
        .stat_in_free    (status_free[7]),
        .stat_in_idle    (status_idle[7]),
        .stat_out_free   (status_free[6]),
        .stat_out_idle   (status_idle[6])
    );

    wfbp_part u_part7 (
        .clk_core        (clk_core),
        .rst_core_n      (part_reset_n[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[63:56]),
        .scan_out        (scan_out[63:56]),
        .chain_in_valid  (chain_valid[7]),
        .chain_in_kind   (chain_kind[7]),
        .chain_in_tag    (chain_tag[7]),
        .chain_in_data   (chain_data[7]),
        .chain_in_lanes  (chain_lanes[7]),
        .chain_out_valid (),
        .chain_out_kind  (),
        .chain_out_tag   (),
        .chain_out_data  (),
        .chain_out_lanes (),
        .res_in_valid    (result_valid[7]),
        .res_in_ready    (result_ready[7]),
        .res_in_data     (result_data[7]),
        .res_in_tid      (result_tid[7]),
        .res_in_first    (result_first[7]),
        .res_in_last     (result_last[7]),
        .res_out_valid   (result_valid[8]),
        .res_out_ready   (result_ready[8]),
        .res_out_data    (result_data[8]),
        .res_out_tid     (result_tid[8]),
        .res_out_first   (result_first[8]),
        .res_out_last    (result_last[8]),
        .stat_in_free    (1'b1),
        .stat_in_idle    (1'b1),
        .stat_out_free   (status_free[7]),
        .stat_out_idle   (status_idle[7])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[67:64] = 4'd0;

    // Collector

    wfbp_collector u_collector (
        .clk         (clk_core),
        .rst         (collector_reset),
        .res_a_valid (result_valid[4]),
        .res_a_ready (result_ready[4]),
        .res_a_data  (result_data[4]),
        .res_a_tid   (result_tid[4]),
        .res_a_first (result_first[4]),
        .res_a_last  (result_last[4]),
        .res_b_valid (result_valid[8]),
        .res_b_ready (result_ready[8]),
        .res_b_data  (result_data[8]),
        .res_b_tid   (result_tid[8]),
        .res_b_first (result_first[8]),
        .res_b_last  (result_last[8]),
        .vox_tvalid  (vox_tvalid),
        .vox_tready  (vox_tready),
        .vox_tdata   (vox_tdata),
        .vox_tid     (vox_tid),
        .vox_tuser   (vox_tuser),
        .vox_tlast   (vox_tlast)
    );

endmodule
