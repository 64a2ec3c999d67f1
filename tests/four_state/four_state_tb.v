// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_reg_n = 1'b0;
    reg          proj_valid = 1'b0;
    reg  [255:0] proj_data = 256'd0;
    reg  [15:0]  proj_tag = 16'd0;
    reg          vox_tready = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [67:0]  scan_in = 68'd0;

    wire         proj_ready;
    wire         vox_tvalid;
    wire         vox_tlast;
    wire [127:0] vox_tdata;
    wire [4:0]   vox_tid;
    wire         vox_tuser;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [67:0]  scan_out;

    integer      cycle;
    integer      unknown;

    wfbp_top dut (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .proj_valid (proj_valid),
        .proj_ready (proj_ready),
        .proj_data  (proj_data),
        .proj_tag   (proj_tag),
        .vox_tvalid (vox_tvalid),
        .vox_tready (vox_tready),
        .vox_tlast  (vox_tlast),
        .vox_tdata  (vox_tdata),
        .vox_tid    (vox_tid),
        .vox_tuser  (vox_tuser),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #0.5 clk_core = ~clk_core;
    always #5 clk_reg = ~clk_reg;

    // Check every control output after reset
    task check_outputs;
        begin
            if (^{proj_ready, vox_tvalid, vox_tlast, vox_tuser, vox_tid, reg_ack, scan_out} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5) begin
                    $display("four-state: unknown control output at %0t ns: proj_ready=%b vox_tvalid=%b vox_tlast=%b vox_tuser=%b vox_tid=%b reg_ack=%b",
                             $time, proj_ready, vox_tvalid, vox_tlast, vox_tuser, vox_tid, reg_ack);
                end
            end
        end
    endtask

    initial begin
        unknown = 0;
        $display("four-state: both resets asserted for the minimum length (40 ns)");
        #40;
        @(negedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;

        // Let the synchronizers and the reset pipeline release
        $display("four-state: resets released, waiting for the synchronizers");
        repeat (4) @(negedge clk_reg);

        // Watch the outputs for 400 core cycles with a read in between
        $display("four-state: checking control outputs");
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clk_core);
            check_outputs;
            if (cycle == 100) begin
                reg_req = 1'b1;
                reg_addr = 12'h008;
            end
            if (reg_ack === 1'b1) begin
                reg_req = 1'b0;
            end
        end

        if (unknown == 0) begin
            $display("FOUR-STATE PASS: no control output unknown in 400 cycles after reset");
        end else begin
            $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
        end
        $finish;
    end

endmodule
