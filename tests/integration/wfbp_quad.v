// Four backprojectors

module wfbp_quad (
    input  wire         clk_core,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_reg_n,
    input  wire         proj_valid,
    output wire [3:0]   proj_ready,
    input  wire [255:0] proj_data,
    input  wire [15:0]  proj_tag,
    output wire [3:0]   vox_tvalid,
    input  wire [3:0]   vox_tready,
    output wire [511:0] vox_tdata,
    output wire [19:0]  vox_tid,
    output wire [3:0]   vox_tuser,
    output wire [3:0]   vox_tlast,
    input  wire [3:0]   reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [3:0]   reg_ack,
    output wire [127:0] reg_rdata,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [67:0]  scan_in,
    output wire [67:0]  scan_out
);

    // Scan chains run through the four blocks in turn
    wire [67:0] scan_hop_0;
    wire [67:0] scan_hop_1;
    wire [67:0] scan_hop_2;

    wfbp_top u_wfbp0 (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .proj_valid (proj_valid),
        .proj_ready (proj_ready[0]),
        .proj_data  (proj_data),
        .proj_tag   (proj_tag),
        .vox_tvalid (vox_tvalid[0]),
        .vox_tready (vox_tready[0]),
        .vox_tdata  (vox_tdata[127:0]),
        .vox_tid    (vox_tid[4:0]),
        .vox_tuser  (vox_tuser[0]),
        .vox_tlast  (vox_tlast[0]),
        .reg_req    (reg_req[0]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[0]),
        .reg_rdata  (reg_rdata[31:0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_hop_0)
    );

    wfbp_top u_wfbp1 (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .proj_valid (proj_valid),
        .proj_ready (proj_ready[1]),
        .proj_data  (proj_data),
        .proj_tag   (proj_tag),
        .vox_tvalid (vox_tvalid[1]),
        .vox_tready (vox_tready[1]),
        .vox_tdata  (vox_tdata[255:128]),
        .vox_tid    (vox_tid[9:5]),
        .vox_tuser  (vox_tuser[1]),
        .vox_tlast  (vox_tlast[1]),
        .reg_req    (reg_req[1]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[1]),
        .reg_rdata  (reg_rdata[63:32]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_hop_0),
        .scan_out   (scan_hop_1)
    );

    wfbp_top u_wfbp2 (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .proj_valid (proj_valid),
        .proj_ready (proj_ready[2]),
        .proj_data  (proj_data),
        .proj_tag   (proj_tag),
        .vox_tvalid (vox_tvalid[2]),
        .vox_tready (vox_tready[2]),
        .vox_tdata  (vox_tdata[383:256]),
        .vox_tid    (vox_tid[14:10]),
        .vox_tuser  (vox_tuser[2]),
        .vox_tlast  (vox_tlast[2]),
        .reg_req    (reg_req[2]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[2]),
        .reg_rdata  (reg_rdata[95:64]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_hop_1),
        .scan_out   (scan_hop_2)
    );

    wfbp_top u_wfbp3 (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .proj_valid (proj_valid),
        .proj_ready (proj_ready[3]),
        .proj_data  (proj_data),
        .proj_tag   (proj_tag),
        .vox_tvalid (vox_tvalid[3]),
        .vox_tready (vox_tready[3]),
        .vox_tdata  (vox_tdata[511:384]),
        .vox_tid    (vox_tid[19:15]),
        .vox_tuser  (vox_tuser[3]),
        .vox_tlast  (vox_tlast[3]),
        .reg_req    (reg_req[3]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[3]),
        .reg_rdata  (reg_rdata[127:96]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_hop_2),
        .scan_out   (scan_out)
    );

endmodule
