// Status crossing order check

`timescale 1ns/1ps

module crossing_order_tb;

    // STATUS fields
    localparam [31:0] PENDING     = 32'h01;
    localparam [31:0] BUSY        = 32'h02;
    localparam [31:0] HELD        = 32'h04;
    localparam [31:0] CROP_ERROR  = 32'h08;
    localparam [31:0] OVERRUN     = 32'h10;
    localparam [31:0] CORE_RESET  = 32'h40;
    localparam [31:0] COUNT       = 32'hF00;
    localparam [31:0] CORE_FIELDS = BUSY | HELD | CROP_ERROR | COUNT;

    // the third command running: BUSY and CMD_COUNT 3 in Gray code
    localparam [31:0] THIRD_RUNNING = BUSY | 32'h200;

    localparam [11:0] CONTROL_ADDRESS = 12'h004;
    localparam [11:0] STATUS_ADDRESS  = 12'h008;

    // Trial plan in ns from the trial's first clk_reg edge. Back-to-back reads sample STATUS every
    // second clk_reg cycle, so the core-side events are swept over two periods: clk_reg moves 100 ps
    // against clk_core at every step, and the events move one core cycle every ten steps.
    localparam integer PHASES          = 200;
    localparam real    CROP_AT         = 190.0;
    localparam real    PASS_END        = 250.0;
    localparam real    FLUSH_END       = 400.0;
    localparam real    RESET_AT        = 500.0;
    localparam integer TRIAL_CYCLES    = 62;
    localparam integer START_CYCLE     = 4;
    localparam integer FLUSH_CYCLE     = 16;
    localparam integer NEXT_START_CYCLE = 32;

    // errors printed per configuration
    localparam integer ERRORS_SHOWN = 3;

    localparam real NEVER = 1.0e12;

    // synchronizer bits, enrolled by the model
    integer sync_bits = 0;
    string  bit_name [0:63];
    integer late_bit = -1;
    reg     late_rest = 1'b0;

    // choose a bit's path delay
    function is_late(input integer index);
        is_late = (index == late_bit) != late_rest;
    endfunction

    // clocks
    reg  clk_core = 1'b0;
    reg  clk_reg = 1'b0;
    real stretch = 0.0;

    always #(0.5) clk_core = ~clk_core;

    // Start clk_reg 50 ps after a core edge and lengthen one low phase by stretch, so that no two edges meet
    initial begin
        #(0.55);
        forever begin
            clk_reg = 1'b1;
            #(5.0);
            clk_reg = 1'b0;
            #(5.0 + stretch);
            stretch = 0.0;
        end
    end

    // register port
    reg         rst_reg = 1'b1;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [11:0] reg_addr = 12'b0;
    reg  [31:0] reg_wdata = 32'b0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    // core side
    reg  rst_core = 1'b1;
    reg  busy = 1'b0;
    reg  held = 1'b0;
    reg  crop_error = 1'b0;
    wire start;
    wire flush;

    wfbp_regs dut (
        .clk_reg            (clk_reg),
        .rst_reg            (rst_reg),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .start              (start),
        .flush              (flush),
        .config_views       (),
        .config_angle_start (),
        .config_angle_step  (),
        .config_ratio       (),
        .config_depth       (),
        .config_origin_x    (),
        .config_origin_y    (),
        .config_centre      (),
        .config_groups      (),
        .config_row_step    (),
        .config_row0        (),
        .config_row1        (),
        .config_row2        (),
        .config_row3        (),
        .busy               (busy),
        .held               (held),
        .crop_error         (crop_error)
    );

    // trial state
    real    trial_start = 0.0;
    real    shift = 0.0;
    real    offset_ns = 0.0;
    real    last_reg_edge = 0.0;
    real    reset_time = NEVER;
    real    end_time [1:3];
    real    end_at [1:3];
    real    write_time [1:3];
    reg     start_kind [1:4];
    integer commands_seen = 0;
    integer writes_done = 0;
    reg     clearing_held = 1'b0;

    // results
    integer config_errors = 0;
    integer total_errors = 0;
    integer failed_configs = 0;
    integer plan_errors = 0;
    integer reads = 0;
    integer total_reads = 0;
    reg     reset_seen = 1'b0;
    reg     settled_seen = 1'b0;
    string  config_name = "";

    // Drive busy, held and crop_error as the distributor does, HELD set in the edge in which BUSY falls
    always @(posedge clk_core) begin
        if (rst_core) begin
            busy          <= 1'b0;
            held          <= 1'b0;
            crop_error    <= 1'b0;
            clearing_held <= 1'b0;
        end else begin
            if ((start || flush) && !busy && commands_seen < 3) begin
                commands_seen = commands_seen + 1;
                if (start != start_kind[commands_seen]) begin
                    report_plan($sformatf("command %0d arrived as start %b", commands_seen, start));
                end
                busy <= 1'b1;
                if (start) begin
                    crop_error <= 1'b0;
                end else begin
                    clearing_held <= 1'b1;
                end
            end else if (start || flush) begin
                report_plan($sformatf("command %0d issued to a busy core", commands_seen + 1));
            end
            if (clearing_held) begin
                held          <= 1'b0;
                clearing_held <= 1'b0;
            end
            if (busy && commands_seen == 1 && $realtime >= trial_start + CROP_AT + shift) begin
                crop_error <= 1'b1;
            end
            if (busy && commands_seen >= 1 && $realtime >= end_at[commands_seen] && end_time[commands_seen] >= NEVER) begin
                busy <= 1'b0;
                held <= start_kind[commands_seen];
                end_time[commands_seen] = $realtime;
            end
        end
    end

    // note the last clk_reg edge
    always @(posedge clk_reg) begin
        last_reg_edge = $realtime;
    end

    // decode CMD_COUNT
    function integer binary_count(input [31:0] status);
        reg [3:0] binary;
        begin
            binary[3] = status[11];
            binary[2] = binary[3] ^ status[10];
            binary[1] = binary[2] ^ status[9];
            binary[0] = binary[1] ^ status[8];
            binary_count = binary;
        end
    endfunction

    // count and print wrong reads
    task report(input string message);
        begin
            config_errors = config_errors + 1;
            if (config_errors <= ERRORS_SHOWN) begin
                $display("CROSSING-ORDER ERROR %s, offset %0.1f ns: %s", config_name, offset_ns, message);
            end
        end
    endtask

    // A trial that did not reach its events checks nothing, so it counts as a failure
    task report_plan(input string message);
        begin
            plan_errors = plan_errors + 1;
            report({"trial plan not met: ", message});
        end
    endtask

    // Judge one STATUS read, captured at the clk_reg edge at time captured
    task check_read(input [31:0] status, input real captured);
        integer count;
        integer written;
        begin
            reads = reads + 1;
            count = binary_count(status);
            written = 0;
            if (writes_done >= 1 && write_time[writes_done] < captured) begin
                written = writes_done;
            end
            if (status & OVERRUN) begin
                report_plan($sformatf("STATUS %h shows CMD_OVERRUN", status));
            end

            if (captured > reset_time) begin
                if (status & CORE_RESET) begin
                    reset_seen = 1'b1;
                end else if ((status & CORE_FIELDS) !== THIRD_RUNNING) begin
                    report($sformatf("STATUS %h: core fields cleared while CORE_RESET reads 0", status));
                end
            end else if (count > 3) begin
                report($sformatf("STATUS %h: CMD_COUNT %0d with three commands issued", status, count));
            end else begin
                if (count >= 1 && !(status & BUSY) && end_time[count] >= captured) begin
                    report($sformatf("STATUS %h: CMD_COUNT %0d with BUSY 0 before the core finished the command", status,
                                     count));
                end
                if (count >= 1 && start_kind[count] && !(status & (BUSY | HELD))) begin
                    report($sformatf("STATUS %h: BUSY 0 with HELD clear at the end of pass %0d", status, count));
                end
                if (count == 3 && (status & CROP_ERROR)) begin
                    report($sformatf("STATUS %h: CMD_COUNT at the START with the last pass's CROP_ERROR", status));
                end
                if (written >= 1 && !(status & PENDING) && count < written) begin
                    report($sformatf("STATUS %h: CMD_PENDING clear before CMD_COUNT reached %0d", status, written));
                end
                if ((status & (CORE_FIELDS | CORE_RESET | PENDING)) === THIRD_RUNNING) begin
                    settled_seen = 1'b1;
                end
            end
        end
    endtask

    // Write the next command once its cycle has come, else read STATUS
    task next_access(input integer cycle);
        begin
            reg_we = (writes_done == 0 && cycle >= START_CYCLE) || (writes_done == 1 && cycle >= FLUSH_CYCLE) ||
                     (writes_done == 2 && cycle >= NEXT_START_CYCLE);
            reg_addr  = reg_we ? CONTROL_ADDRESS : STATUS_ADDRESS;
            reg_wdata = start_kind[writes_done + 1] ? 32'h1 : 32'h2;
            if (reg_we) begin
                writes_done = writes_done + 1;
            end
        end
    endtask

    // Run one trial: START, a FLUSH queued behind the pass, a START queued behind the flush, then a core reset
    task run_trial(input integer step);
        integer cycle;
        integer index;
        reg     transferred;
        begin

            // move clk_reg 100 ps against clk_core and set the events
            stretch = 0.1;
            @(posedge clk_reg);
            @(posedge clk_reg);
            trial_start = $realtime;
            shift = step / 10;
            offset_ns = 0.1 * step;
            for (index = 1; index <= 3; index = index + 1) begin
                end_time[index]   = NEVER;
                write_time[index] = NEVER;
            end
            end_at[1] = trial_start + PASS_END + shift;
            end_at[2] = trial_start + FLUSH_END + shift;
            end_at[3] = NEVER;
            reset_time    = NEVER;
            commands_seen = 0;
            writes_done   = 0;
            reset_seen    = 1'b0;
            settled_seen  = 1'b0;

            // release the core, then schedule its reset
            @(posedge clk_core);
            rst_core <= 1'b0;
            fork
                begin
                    #(trial_start + RESET_AT + shift - $realtime);
                    @(posedge clk_core);
                    rst_core <= 1'b1;
                    reset_time = $realtime;
                    if (commands_seen != 3) begin
                        report_plan($sformatf("%0d commands taken before the core reset", commands_seen));
                    end
                end
                begin
                    @(posedge clk_reg);
                    #(0.1);

                    // access back to back with reg_req held, reading STATUS between the writes
                    cycle = 0;
                    next_access(cycle);
                    reg_req = 1'b1;
                    while (cycle < TRIAL_CYCLES) begin
                        @(negedge clk_reg);
                        transferred = reg_ack;
                        if (reg_ack && reg_we) begin
                            write_time[writes_done] = last_reg_edge + 10.0;
                        end else if (reg_ack) begin
                            check_read(reg_rdata, last_reg_edge);
                        end
                        @(posedge clk_reg);
                        #(0.1);
                        cycle = cycle + 1;
                        if (transferred) begin
                            next_access(cycle);
                        end
                    end
                    reg_req = 1'b0;
                    reg_we  = 1'b0;
                end
            join


            // check that the trial reached its events
            if (!settled_seen) begin
                report_plan("no read showed the second START taken and running before the core reset");
            end
            if (!reset_seen) begin
                report_plan("no read showed CORE_RESET after the core reset");
            end
        end
    endtask

    // Run every phase step with one choice of late bits
    task run_configuration(input integer bit_index, input reg rest, input string name);
        integer step;
        begin
            late_bit      = bit_index;
            late_rest     = rest;
            config_name   = name;
            config_errors = 0;
            reads         = 0;
            for (step = 0; step < PHASES; step = step + 1) begin
                run_trial(step);
            end
            total_errors = total_errors + config_errors;
            total_reads  = total_reads + reads;
            if (config_errors > 0) begin
                failed_configs = failed_configs + 1;
            end
            $display("crossing order: %s: %0d offsets, %0d reads, %0d wrong", name, PHASES, reads, config_errors);
        end
    endtask

    initial begin
        integer index;

        // plan START, FLUSH, START
        start_kind[1] = 1'b1;
        start_kind[2] = 1'b0;
        start_kind[3] = 1'b1;
        start_kind[4] = 1'b0;

        // reset both domains
        repeat (4) @(posedge clk_reg);
        rst_reg <= 1'b0;
        repeat (2) @(posedge clk_reg);
        if (sync_bits == 0) begin
            $display("CROSSING-ORDER FAIL: no synchronizer enrolled, so no path could be delayed");
            $finish(0);
        end
        $display("crossing order: %0d synchronizer bits, %0d event offsets of 100 ps over two clk_reg periods", sync_bits,
                 PHASES);

        // Delay no bit, then each bit alone, then every bit but one
        run_configuration(-1, 1'b0, "no bit late");
        for (index = 0; index < sync_bits; index = index + 1) begin
            run_configuration(index, 1'b0, {bit_name[index], " late"});
        end
        for (index = 0; index < sync_bits; index = index + 1) begin
            run_configuration(index, 1'b1, {bit_name[index], " early, the rest late"});
        end

        if (total_errors == 0) begin
            $display("CROSSING-ORDER PASS: %0d configurations, %0d reads", 2 * sync_bits + 1, total_reads);
        end else begin
            $display("CROSSING-ORDER FAIL: %0d wrong reads in %0d of %0d configurations (%0d from trials that missed their plan)",
                     total_errors, failed_configs, 2 * sync_bits + 1, plan_errors);
        end
        $finish(0);
    end

endmodule
