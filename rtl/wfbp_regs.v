// Register block

module wfbp_regs (
    input  wire        clk_reg,
    input  wire        rst_reg,
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output wire        start,
    output wire        flush,
    output wire [14:0] config_views,
    output wire [15:0] config_angle_start,
    output wire [15:0] config_angle_step,
    output wire [13:0] config_ratio,
    output wire [13:0] config_depth,
    output wire [9:0]  config_origin_x,
    output wire [9:0]  config_origin_y,
    output wire [23:0] config_centre,
    output wire [7:0]  config_groups,
    output wire [15:0] config_row_step,
    output wire [15:0] config_row0,
    output wire [15:0] config_row1,
    output wire [15:0] config_row2,
    output wire [15:0] config_row3,
    input  wire        busy,
    input  wire        held,
    input  wire        crop_error
);

    localparam CONFIG_WIDTH = 207;

    localparam [9:0] ADDRESS_ID        = 10'h000;
    localparam [9:0] ADDRESS_CONTROL   = 10'h001;
    localparam [9:0] ADDRESS_STATUS    = 10'h002;
    localparam [9:0] ADDRESS_VIEWS     = 10'h004;
    localparam [9:0] ADDRESS_ANGLE     = 10'h005;
    localparam [9:0] ADDRESS_SCALE     = 10'h006;
    localparam [9:0] ADDRESS_ORIGIN    = 10'h007;
    localparam [9:0] ADDRESS_DETECTOR  = 10'h008;
    localparam [9:0] ADDRESS_ROW_STEP  = 10'h009;
    localparam [9:0] ADDRESS_ROW0      = 10'h00C;
    localparam [9:0] ADDRESS_ROW1      = 10'h00D;
    localparam [9:0] ADDRESS_ROW2      = 10'h00E;
    localparam [9:0] ADDRESS_ROW3      = 10'h00F;
    localparam [31:0] ID_VALUE         = 32'h57464250;

    // configuration registers
    reg [14:0] views;
    reg [15:0] angle_start;
    reg [15:0] angle_step;
    reg [13:0] ratio;
    reg [13:0] depth;
    reg [9:0]  origin_x;
    reg [9:0]  origin_y;
    reg [23:0] centre;
    reg [7:0]  groups;
    reg [15:0] row_step;
    reg [15:0] row0;
    reg [15:0] row1;
    reg [15:0] row2;
    reg [15:0] row3;

    // command state
    reg                    command_pending;
    reg                    command_overrun;
    reg                    command_aborted;
    reg                    request;
    reg                    register_reset;
    reg                    core_reset_seen_last;
    reg [CONFIG_WIDTH-1:0] snapshot;
    reg                    snapshot_start;

    // core signals seen through synchronizers
    wire       acknowledge;
    wire       acknowledge_seen;
    wire       core_reset;
    wire       core_reset_seen;
    wire [6:0] core_status;
    wire [6:0] core_status_seen;

    // decode the port
    wire [9:0] word_address = reg_addr[11:2];
    wire       access       = reg_req & ~reg_ack;
    wire       write        = reg_req & reg_ack & reg_we;
    wire       write_status = write & (word_address == ADDRESS_STATUS);
    wire       command      = write & (word_address == ADDRESS_CONTROL) & (reg_wdata[0] | reg_wdata[1]);

    // follow the handshake
    wire handshake_done = request & acknowledge_seen;
    wire core_reset_new = core_reset_seen & ~core_reset_seen_last;
    wire abandon        = core_reset_new & command_pending & ~handshake_done;

    wire [CONFIG_WIDTH-1:0] configuration = {
        row3, row2, row1, row0, row_step, groups, centre, origin_y, origin_x, depth, ratio,
        angle_step, angle_start, views
    };

    // select read data
    reg [31:0] read_value;

    always @(*) begin
        case (word_address)
            ADDRESS_ID:       read_value = ID_VALUE;
            ADDRESS_STATUS:   read_value = {20'd0, core_status_seen[6:3], 1'b0, core_reset_seen, command_aborted,
                                            command_overrun, core_status_seen[2:0], command_pending};
            ADDRESS_VIEWS:    read_value = {17'd0, views};
            ADDRESS_ANGLE:    read_value = {angle_step, angle_start};
            ADDRESS_SCALE:    read_value = {2'd0, depth, 2'd0, ratio};
            ADDRESS_ORIGIN:   read_value = {6'd0, origin_y, 6'd0, origin_x};
            ADDRESS_DETECTOR: read_value = {groups, centre};
            ADDRESS_ROW_STEP: read_value = {16'd0, row_step};
            ADDRESS_ROW0:     read_value = {16'd0, row0};
            ADDRESS_ROW1:     read_value = {16'd0, row1};
            ADDRESS_ROW2:     read_value = {16'd0, row2};
            ADDRESS_ROW3:     read_value = {16'd0, row3};
            default:          read_value = 32'd0;
        endcase
    end

    // Acknowledge one cycle after the request
    // The acknowledge clears asynchronously on the reset synchronizer's output, so that no transfer completes
    // after the assertion of the register reset.
    always @(posedge clk_reg or posedge rst_reg) begin
        if (rst_reg) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= access;
        end
    end

    // return the read data
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= (access & ~reg_we) ? read_value : 32'd0;
        end
    end

    // write configuration
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            views       <= 15'd0;
            angle_start <= 16'd0;
            angle_step  <= 16'd0;
            ratio       <= 14'd0;
            depth       <= 14'd0;
            origin_x    <= 10'd0;
            origin_y    <= 10'd0;
            centre      <= 24'd0;
            groups      <= 8'd0;
            row_step    <= 16'd0;
            row0        <= 16'd0;
            row1        <= 16'd0;
            row2        <= 16'd0;
            row3        <= 16'd0;
        end else if (write) begin
            case (word_address)
                ADDRESS_VIEWS: begin
                    views <= reg_wdata[14:0];
                end
                ADDRESS_ANGLE: begin
                    angle_start <= reg_wdata[15:0];
                    angle_step  <= reg_wdata[31:16];
                end
                ADDRESS_SCALE: begin
                    ratio <= reg_wdata[13:0];
                    depth <= reg_wdata[29:16];
                end
                ADDRESS_ORIGIN: begin
                    origin_x <= reg_wdata[9:0];
                    origin_y <= reg_wdata[25:16];
                end
                ADDRESS_DETECTOR: begin
                    centre <= reg_wdata[23:0];
                    groups <= reg_wdata[31:24];
                end
                ADDRESS_ROW_STEP: begin
                    row_step <= reg_wdata[15:0];
                end
                ADDRESS_ROW0: begin
                    row0 <= reg_wdata[15:0];
                end
                ADDRESS_ROW1: begin
                    row1 <= reg_wdata[15:0];
                end
                ADDRESS_ROW2: begin
                    row2 <= reg_wdata[15:0];
                end
                ADDRESS_ROW3: begin
                    row3 <= reg_wdata[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // track the pending command
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            command_pending <= 1'b0;
        end else if (handshake_done | abandon) begin
            command_pending <= 1'b0;
        end else if (command) begin
            command_pending <= 1'b1;
        end
    end

    // set and clear the sticky command flags
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            command_overrun <= 1'b0;
            command_aborted <= 1'b0;
        end else begin
            if (command & command_pending) begin
                command_overrun <= 1'b1;
            end else if (write_status & reg_wdata[4]) begin
                command_overrun <= 1'b0;
            end

            if (abandon) begin
                command_aborted <= 1'b1;
            end else if (write_status & reg_wdata[5]) begin
                command_aborted <= 1'b0;
            end
        end
    end

    // Hold the snapshot through the reset cycle in which the request falls, because the core
    // may copy it until it sees the request low.
    always @(posedge clk_reg) begin
        if (rst_reg & ~request) begin
            snapshot       <= {CONFIG_WIDTH{1'b0}};
            snapshot_start <= 1'b0;
        end else if (command & ~command_pending & ~rst_reg) begin
            snapshot       <= configuration;
            snapshot_start <= reg_wdata[0];
        end
    end

    // raise the request once the previous handshake has closed
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            request <= 1'b0;
        end else if (core_reset_seen | handshake_done) begin
            request <= 1'b0;
        end else if (command_pending & ~acknowledge_seen) begin
            request <= 1'b1;
        end
    end

    // mark the register reset for the core
    always @(posedge clk_reg) begin
        register_reset       <= rst_reg;
        core_reset_seen_last <= core_reset_seen;
    end

    // The synchronizers carry core state, which a register reset leaves as it is, so they have no reset.
    wfbp_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    wfbp_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (core_reset),
        .q   (core_reset_seen)
    );

    wfbp_sync #(
        .WIDTH (7)
    ) u_status_sync (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (core_status),
        .q   (core_status_seen)
    );

    // core side
    wfbp_regs_core #(
        .CONFIG_WIDTH (CONFIG_WIDTH)
    ) u_core (
        .clk                (clk_core),
        .rst                (rst_core),
        .request            (request),
        .register_reset     (register_reset),
        .snapshot           (snapshot),
        .snapshot_start     (snapshot_start),
        .acknowledge        (acknowledge),
        .core_reset         (core_reset),
        .status             (core_status),
        .start              (start),
        .flush              (flush),
        .configuration      ({config_row3, config_row2, config_row1, config_row0, config_row_step,
                              config_groups, config_centre, config_origin_y, config_origin_x,
                              config_depth, config_ratio, config_angle_step, config_angle_start,
                              config_views}),
        .busy               (busy),
        .held               (held),
        .crop_error         (crop_error)
    );

endmodule
