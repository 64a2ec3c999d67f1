// Reset synchronizer

module wfbp_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    // assert at once, release on the second edge
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    // In test mode the raw pin drives the reset, so that the tester controls it directly.
    assign rst = scan_mode ? ~reset_n : stage2;

endmodule
