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
    reg [3:0] taken;
    reg [1:0] busy_tail;
    reg       status_reset;
    reg       status_busy;
    reg       status_held;
    reg       status_crop_error;
    reg [3:0] command_count;
    reg [3:0] command_count_gray;
    reg [3:0] count_delayed;
    reg [3:0] status_count;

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

    // Acknowledge four cycles after the take, two after CMD_COUNT changes, so that the register side
    // sees the count before CMD_PENDING clears.
    always @(posedge clk) begin
        if (rst) begin
            taken       <= 4'd0;
            acknowledge <= 1'b0;
        end else begin
            taken <= {taken[2:0], take};

            if (~request_seen | register_reset_seen) begin
                acknowledge <= 1'b0;
            end else if (taken[3]) begin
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

    // Each status bit crosses through its own synchronizer, and a crossing path may take up to one core
    // period, so fields whose combination has a meaning change at least two cycles apart. BUSY rises and a
    // START clears CROP_ERROR at the take, CMD_COUNT follows two cycles later, BUSY falls two cycles after
    // HELD rises, and the fields clear two cycles after CORE_RESET rises.
    always @(posedge clk) begin
        status_reset <= rst;
    end

    // delay the count and the fall of BUSY
    always @(posedge clk) begin
        if (status_reset) begin
            busy_tail     <= 2'd0;
            count_delayed <= 4'd0;
            status_count  <= 4'd0;
        end else begin
            busy_tail     <= {busy_tail[0], busy};
            count_delayed <= command_count_gray;
            status_count  <= count_delayed;
        end
    end

    // register status for the crossing
    always @(posedge clk) begin
        if (status_reset) begin
            status_busy       <= 1'b0;
            status_held       <= 1'b0;
            status_crop_error <= 1'b0;
        end else begin
            status_busy       <= take | start | flush | busy | (|busy_tail);
            status_held       <= held;
            status_crop_error <= crop_error & ~(take & snapshot_start) & ~start;
        end
    end

    assign status     = {status_count, status_crop_error, status_held, status_busy};
    assign core_reset = rst;

endmodule
