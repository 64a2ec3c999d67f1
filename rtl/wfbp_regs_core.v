// Register block, core side

module wfbp_regs_core #(
    parameter CONFIG_WIDTH = 207
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    request,
    input  wire                    register_reset,
    input  wire [CONFIG_WIDTH-1:0] snapshot,
    input  wire                    snapshot_start,
    output reg                     acknowledge,
    output wire                    core_reset,
    output wire [6:0]              status,
    output reg                     start,
    output reg                     flush,
    output reg  [CONFIG_WIDTH-1:0] configuration,
    input  wire                    busy,
    input  wire                    held,
    input  wire                    crop_error
);

    wire request_seen;
    wire register_reset_seen;

    reg       armed;
    reg       taken;
    reg       status_busy;
    reg       status_held;
    reg       status_crop_error;
    reg [3:0] command_count;
    reg [3:0] command_count_gray;

    // take a command only when idle and after the request was seen low
    wire idle = ~busy & ~status_busy;
    wire take = request_seen & armed & ~register_reset_seen & idle;

    wire [3:0] command_count_next = command_count + 4'd1;

    // synchronize the register side
    wfbp_sync #(
        .WIDTH (2)
    ) u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   ({register_reset, request}),
        .q   ({register_reset_seen, request_seen})
    );

    // arm on a low request
    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (~request_seen) begin
            armed <= 1'b1;
        end else if (take) begin
            armed <= 1'b0;
        end
    end

    // Acknowledge one cycle after the take, so that BUSY and CMD_COUNT reach their
    // synchronizers before the acknowledge does.
    always @(posedge clk) begin
        if (rst) begin
            taken       <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            taken <= take;

            if (~request_seen | register_reset_seen) begin
                acknowledge <= 1'b0;
            end else if (taken) begin
                acknowledge <= 1'b1;
            end
        end
    end

    // copy the snapshot
    always @(posedge clk) begin
        if (rst) begin
            configuration <= {CONFIG_WIDTH{1'b0}};
        end else if (take) begin
            configuration <= snapshot;
        end
    end

    // issue the command
    always @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
            flush <= 1'b0;
        end else begin
            start <= take & snapshot_start;
            flush <= take & ~snapshot_start;
        end
    end

    // count taken commands in Gray code
    always @(posedge clk) begin
        if (rst) begin
            command_count      <= 4'd0;
            command_count_gray <= 4'd0;
        end else if (take) begin
            command_count      <= command_count_next;
            command_count_gray <= command_count_next ^ {1'b0, command_count_next[3:1]};
        end
    end

    // register status for the crossing
    always @(posedge clk) begin
        if (rst) begin
            status_busy       <= 1'b0;
            status_held       <= 1'b0;
            status_crop_error <= 1'b0;
        end else begin
            status_busy       <= take | start | flush | busy;
            status_held       <= held;
            status_crop_error <= crop_error;
        end
    end

    assign status     = {command_count_gray, status_crop_error, status_held, status_busy};
    assign core_reset = rst;

endmodule
