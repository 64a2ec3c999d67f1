// Top-level testbench of wfbp_top

`timescale 1ns/1ps

module wfbp_tb;

    // block sizes; the lane count follows the partition's LANES and comes from the case files
    localparam integer MAX_LANES    = 24;
    localparam integer PACKET_BEATS = 256;
    localparam integer DRAIN_BEATS  = MAX_LANES * PACKET_BEATS;

    // case storage
    localparam integer MAX_PASSES = 2;
    localparam integer MAX_BEATS  = 32768;
    localparam integer MAX_WRITES = 64;
    localparam integer MAX_STREAM = 3 * MAX_BEATS;
    localparam integer MAX_VIEWS  = 4096;
    localparam integer META_WORDS = 32;

    // errors printed in full
    localparam integer ERRORS_SHOWN = 12;

    // vox_tvalid may take this many core edges to fall after rst_core_n falls
    localparam integer CORE_QUIET_EDGES = 3;

    // register offsets
    localparam [11:0] ID_ADDRESS       = 12'h000;
    localparam [11:0] CONTROL_ADDRESS  = 12'h004;
    localparam [11:0] STATUS_ADDRESS   = 12'h008;
    localparam [11:0] VIEWS_ADDRESS    = 12'h010;
    localparam [11:0] ANGLE_ADDRESS    = 12'h014;
    localparam [11:0] SCALE_ADDRESS    = 12'h018;
    localparam [11:0] ORIGIN_ADDRESS   = 12'h01C;
    localparam [11:0] DETECTOR_ADDRESS = 12'h020;
    localparam [11:0] ROW_STEP_ADDRESS = 12'h024;
    localparam [11:0] ROW0_ADDRESS     = 12'h030;
    localparam [11:0] ROW3_ADDRESS     = 12'h03C;
    localparam [31:0] ID_VALUE         = 32'h57464250;

    // commands
    localparam [31:0] START = 32'h1;
    localparam [31:0] FLUSH = 32'h2;

    // status fields
    localparam [31:0] PENDING    = 32'h01;
    localparam [31:0] BUSY       = 32'h02;
    localparam [31:0] HELD       = 32'h04;
    localparam [31:0] CROP_ERROR = 32'h08;
    localparam [31:0] OVERRUN    = 32'h10;
    localparam [31:0] ABORTED    = 32'h20;
    localparam [31:0] CORE_RESET = 32'h40;
    localparam [31:0] COUNT      = 32'hF00;

    // projection tag marks
    localparam integer END_OF_VIEW   = 13;
    localparam integer START_OF_VIEW = 14;
    localparam integer START_OF_PASS = 15;

    // receiver expectations
    localparam integer RECEIVE_NONE  = 0;
    localparam integer RECEIVE_CHECK = 1;
    localparam integer RECEIVE_ZERO  = 2;
    localparam integer RECEIVE_SAME  = 3;
    localparam integer RECEIVE_ANY   = 4;

    // vox_tready patterns
    localparam integer READY_ALWAYS  = 0;
    localparam integer READY_RANDOM  = 1;
    localparam integer READY_STRETCH = 2;

    // clocks and resets
    real    period_ns = 1.0;
    integer period_ps = 1000;
    reg     clk_core = 1'b0;
    reg     clk_reg = 1'b0;
    reg     rst_core_n = 1'b0;
    reg     rst_reg_n = 1'b0;

    // projection port
    reg          proj_valid = 1'b0;
    wire         proj_ready;
    reg  [255:0] proj_data = 256'b0;
    reg  [15:0]  proj_tag = 16'b0;

    // voxel port
    wire         vox_tvalid;
    reg          vox_tready = 1'b1;
    wire [127:0] vox_tdata;
    wire [4:0]   vox_tid;
    wire         vox_tuser;
    wire         vox_tlast;

    // register port
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'b0;
    reg  [31:0]  reg_wdata = 32'b0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    // scan held off
    wire [67:0]  scan_out;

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
        .vox_tdata  (vox_tdata),
        .vox_tid    (vox_tid),
        .vox_tuser  (vox_tuser),
        .vox_tlast  (vox_tlast),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (68'b0),
        .scan_out   (scan_out)
    );

    // core clock from +period_ns
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // Offset the register clock so that its edges fall between core clock edges
    initial begin
        #(3.3);
        forever #(5.0) clk_reg = ~clk_reg;
    end

    // run state
    string  test_name = "";
    integer error_count = 0;
    integer core_cycle = 0;
    integer watchdog_cycles = 100000;
    reg     monitors_on = 1'b0;
    integer core_reset_edges = 0;
    integer register_reset_edges = 0;
    integer register_release_edges = 1000;

    // Drive inputs a moment after an edge, as a register would, so that no input changes on a sampling edge
    task automatic core_edge();
        @(posedge clk_core);
        #(0.1 * period_ns);
    endtask

    task automatic register_edge();
        @(posedge clk_reg);
        #(0.1);
    endtask

    // Count errors and print the first few
    task automatic fail(input string message);
        error_count = error_count + 1;
        if (error_count <= ERRORS_SHOWN) begin
            $display("ERROR cycle %0d: %s", core_cycle, message);
        end else if (error_count == ERRORS_SHOWN + 1) begin
            $display("ERROR further errors are counted, not printed");
        end
    endtask

    // End the run at a hang, where the rest of it could only time out
    task automatic fail_stuck(input string message);
        fail(message);
        finish_bench();
    endtask

    task automatic phase(input string text);
        $display("[cycle %0d] %s: %s", core_cycle, test_name, text);
    endtask

    // End the run with its verdict
    task automatic finish_bench();
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
        end
        $finish;
    endtask

    // cycle count and watchdog
    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        if (core_cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
            finish_bench();
        end
    end

    // reset ages
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_reset_edges <= core_reset_edges + 1;
        end else begin
            core_reset_edges <= 0;
        end
    end

    always @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            register_reset_edges   <= register_reset_edges + 1;
            register_release_edges <= 0;
        end else begin
            register_reset_edges <= 0;
            if (register_release_edges < 1000) begin
                register_release_edges <= register_release_edges + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    string      case_name = "";
    integer     case_passes = 0;
    integer     lanes_total = 8;
    reg [31:0]  case_meta [0:META_WORDS-1];
    reg [271:0] case_beats [0:MAX_PASSES*MAX_BEATS-1];
    reg [127:0] case_drain [0:MAX_PASSES*DRAIN_BEATS-1];
    reg [43:0]  case_writes [0:MAX_PASSES*MAX_WRITES-1];
    integer     case_beat_count [0:MAX_PASSES-1];
    integer     case_rays [0:MAX_PASSES-1];
    integer     case_views [0:MAX_PASSES-1];
    integer     case_write_count [0:MAX_PASSES-1];

    // Read every file of a case and check its framing
    task automatic load_case(input string name);
        string  folder;
        integer pass;
        integer index;
        integer views;
        reg [15:0] tag;

        folder = {"tests/cases/", name, "/"};
        case_name = name;
        for (index = 0; index < META_WORDS; index = index + 1) begin
            case_meta[index] = 32'hFFFFFFFF;
        end
        $readmemh({folder, "meta.hex"}, case_meta);
        case_passes = case_meta[0];
        if (case_meta[0] == 32'hFFFFFFFF || case_passes < 1 || case_passes > MAX_PASSES) begin
            fail($sformatf("case %s: meta.hex missing or holds %0d passes", name, case_meta[0]));
            finish_bench();
        end
        lanes_total = case_meta[1];
        if (lanes_total < 8 || lanes_total > MAX_LANES || lanes_total % 8 != 0) begin
            fail($sformatf("case %s: %0d lanes", name, case_meta[1]));
            finish_bench();
        end

        for (pass = 0; pass < case_passes; pass = pass + 1) begin
            case_beat_count[pass] = case_meta[2 + pass];
            case_rays[pass]       = case_meta[2 + case_passes + pass];
            case_views[pass]      = case_meta[2 + 2 * case_passes + pass];
            if (case_beat_count[pass] < 1 || case_beat_count[pass] > MAX_BEATS || case_views[pass] > MAX_VIEWS) begin
                fail($sformatf("case %s pass %0d: %0d beats, %0d views", name, pass, case_beat_count[pass], case_views[pass]));
                finish_bench();
            end

            // Mark the ends of each region so that a short or missing file shows
            case_beats[pass * MAX_BEATS + case_beat_count[pass] - 1] = {272{1'b1}};
            case_drain[pass * DRAIN_BEATS] = {128{1'b1}};
            case_drain[pass * DRAIN_BEATS + lanes_total * PACKET_BEATS - 1] = {128{1'b1}};
            for (index = 0; index < MAX_WRITES; index = index + 1) begin
                case_writes[pass * MAX_WRITES + index] = {44{1'b1}};
            end

            $readmemh($sformatf("%sbeats_%0d.hex", folder, pass), case_beats, pass * MAX_BEATS);
            $readmemh($sformatf("%sdrain_%0d.hex", folder, pass), case_drain, pass * DRAIN_BEATS);
            $readmemh($sformatf("%sregs_%0d.hex", folder, pass), case_writes, pass * MAX_WRITES);

            if (case_beats[pass * MAX_BEATS + case_beat_count[pass] - 1] == {272{1'b1}}) begin
                fail($sformatf("case %s pass %0d: beats file short or missing", name, pass));
            end
            if (case_drain[pass * DRAIN_BEATS] == {128{1'b1}} || case_drain[pass * DRAIN_BEATS + lanes_total * PACKET_BEATS - 1] == {128{1'b1}}) begin
                fail($sformatf("case %s pass %0d: drain file short or missing", name, pass));
            end

            // count register writes up to the end mark
            case_write_count[pass] = 0;
            while (case_write_count[pass] < MAX_WRITES && case_writes[pass * MAX_WRITES + case_write_count[pass]] != {44{1'b1}}) begin
                case_write_count[pass] = case_write_count[pass] + 1;
            end
            if (case_write_count[pass] == 0) begin
                fail($sformatf("case %s pass %0d: no register writes", name, pass));
            end

            // check the pass framing against meta.hex
            views = 0;
            for (index = 0; index < case_beat_count[pass]; index = index + 1) begin
                tag = case_beats[pass * MAX_BEATS + index][271:256];
                if (tag[START_OF_VIEW]) begin
                    views = views + 1;
                end
            end
            tag = case_beats[pass * MAX_BEATS][271:256];
            if (!tag[START_OF_PASS] || !tag[START_OF_VIEW] || views != case_views[pass]) begin
                fail($sformatf("case %s pass %0d: framing does not match meta.hex (%0d views)", name, pass, views));
            end
        end

        phase($sformatf("case %s: %0d lanes, %0d passes, views %0d, beats %0d, rays %0d in pass 0", name, lanes_total,
                        case_passes, case_views[0], case_beat_count[0], case_rays[0]));
    endtask

    // Cycles a pass may take, generous
    function automatic integer pass_limit(input integer pass);
        pass_limit = case_views[pass] * 5000 + case_beat_count[pass] * 2 + 12000;
    endfunction

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------

    integer request_age = 0;
    reg     request_late_allowed = 1'b0;
    reg     ack_before = 1'b0;

    // Check the register handshake at the falling edge of clk_reg
    always @(negedge clk_reg) begin
        if (monitors_on) begin
            if (!rst_reg_n || register_reset_edges > 0) begin
                if (reg_ack) begin
                    fail("reg_ack high while the register domain is in reset");
                end
                request_age = 0;
                ack_before  = 1'b0;
            end else begin
                if (reg_ack && ack_before) begin
                    fail("reg_ack high in two consecutive cycles");
                end
                if (reg_ack && !reg_req) begin
                    fail("reg_ack without reg_req");
                end

                // A request raised in the first cycles after a register reset may wait one more cycle,
                // while the reset synchronizer releases the block.
                if (reg_req) begin
                    request_age = request_age + 1;
                    if (request_age == 1) begin
                        request_late_allowed = (register_release_edges <= 4);
                    end
                    if (reg_ack) begin
                        if (request_age != 2 && !(request_late_allowed && request_age == 3)) begin
                            fail($sformatf("reg_ack %0d cycles after reg_req, expected 1", request_age - 1));
                        end
                        request_age = 0;
                    end else if (request_age == (request_late_allowed ? 3 : 2)) begin
                        fail($sformatf("no reg_ack %0d cycles after reg_req (address %h)", request_age - 1, reg_addr));
                    end
                end else begin
                    request_age = 0;
                end
                ack_before = reg_ack;
            end
        end
    end

    // Check that reg_ack falls with rst_reg_n itself, before the edge that would complete a transfer
    always @(negedge rst_reg_n) begin
        #(0.001);
        if (monitors_on && !rst_reg_n && reg_ack) begin
            fail("reg_ack high 1 ps after rst_reg_n fell");
        end
    end

    always @(posedge clk_reg) begin
        if (monitors_on && !rst_reg_n && reg_ack) begin
            fail("reg_ack high at a clk_reg edge during the register reset");
        end
    end

    // Run one register transfer; done is 0 when a register reset abandoned it
    task automatic register_access(input reg write, input [11:0] address, input [31:0] data, input reg at_next_edge,
                                   output reg [31:0] read_data, output reg done);
        integer waited;

        if (at_next_edge) begin
            register_edge();
        end
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        done      = 1'b0;
        read_data = 32'b0;
        waited    = 0;

        // wait for the acknowledge
        while (!done && waited < 12) begin
            @(negedge clk_reg);
            if (!rst_reg_n) begin
                waited = 100;
            end else if (reg_ack) begin
                done      = 1'b1;
                read_data = reg_rdata;
            end
            waited = waited + 1;
        end

        register_edge();
        reg_req = 1'b0;
        if (!done && waited < 100) begin
            fail($sformatf("register access to %h timed out", address));
        end
    endtask

    task automatic register_write(input [11:0] address, input [31:0] data);
        reg [31:0] unused;
        reg        done;
        register_access(1'b1, address, data, 1'b1, unused, done);
    endtask

    task automatic register_read(input [11:0] address, output reg [31:0] data);
        reg done;
        register_access(1'b0, address, 32'b0, 1'b1, data, done);
    endtask

    task automatic expect_register(input [11:0] address, input [31:0] expected, input string what);
        reg [31:0] value;
        register_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
        end
    endtask

    // Keep reg_req high over several reads, changing the address at each transfer
    task automatic register_read_burst(input [11:0] first, input [11:0] second, input [11:0] third,
                                       output reg [31:0] value0, output reg [31:0] value1, output reg [31:0] value2);
        integer transfers;
        integer waited;

        register_edge();
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = first;
        transfers = 0;
        waited    = 0;
        while (transfers < 3 && waited < 20) begin
            @(negedge clk_reg);
            waited = waited + 1;
            if (reg_ack) begin
                if (transfers == 0) value0 = reg_rdata;
                if (transfers == 1) value1 = reg_rdata;
                if (transfers == 2) value2 = reg_rdata;
                transfers = transfers + 1;
                register_edge();
                reg_addr = (transfers == 1) ? second : third;
                if (transfers == 3) begin
                    reg_req = 1'b0;
                end
            end
        end
        if (transfers < 3) begin
            fail("held reg_req: transfers missing");
            register_edge();
            reg_req = 1'b0;
        end
    endtask

    // Hold reg_req from the current cycle over back-to-back STATUS reads, each of which must read expected
    task automatic expect_status_held(input [31:0] expected, input integer reads, input string what);
        integer transfers;
        integer waited;

        reg_req   = 1'b1;
        reg_we    = 1'b0;
        reg_addr  = STATUS_ADDRESS;
        transfers = 0;
        waited    = 0;
        while (transfers < reads && waited < 3 * reads + 3) begin
            @(negedge clk_reg);
            waited = waited + 1;
            if (reg_ack) begin
                if (reg_rdata !== expected) begin
                    fail($sformatf("%s: STATUS read %0d reads %h, expected %h", what, transfers, reg_rdata, expected));
                end
                transfers = transfers + 1;
                register_edge();
            end
        end
        if (transfers < reads) begin
            fail($sformatf("%s: %0d of %0d STATUS reads acknowledged", what, transfers, reads));
            register_edge();
        end
        reg_req = 1'b0;
    endtask

    // RW registers and their fields
    function automatic [11:0] config_address(input integer index);
        case (index)
            0: config_address = VIEWS_ADDRESS;
            1: config_address = ANGLE_ADDRESS;
            2: config_address = SCALE_ADDRESS;
            3: config_address = ORIGIN_ADDRESS;
            4: config_address = DETECTOR_ADDRESS;
            5: config_address = ROW_STEP_ADDRESS;
            6: config_address = ROW0_ADDRESS + 12'd0;
            7: config_address = ROW0_ADDRESS + 12'd4;
            8: config_address = ROW0_ADDRESS + 12'd8;
            default: config_address = ROW3_ADDRESS;
        endcase
    endfunction

    function automatic [31:0] config_mask(input integer index);
        case (index)
            0: config_mask = 32'h00007FFF;
            1: config_mask = 32'hFFFFFFFF;
            2: config_mask = 32'h3FFF3FFF;
            3: config_mask = 32'h03FF03FF;
            4: config_mask = 32'hFFFFFFFF;
            default: config_mask = 32'h0000FFFF;
        endcase
    endfunction

    localparam integer CONFIG_REGISTERS = 10;

    // STATUS with CMD_COUNT at count
    function automatic [31:0] count_field(input integer count);
        reg [3:0] binary;
        binary = count % 16;
        count_field = {20'b0, binary ^ (binary >> 1), 8'b0};
    endfunction

    function automatic integer gray_count(input [31:0] status);
        reg [3:0] binary;
        binary[3] = status[11];
        binary[2] = binary[3] ^ status[10];
        binary[1] = binary[2] ^ status[9];
        binary[0] = binary[1] ^ status[8];
        gray_count = binary;
    endfunction

    // Write the configuration of one pass of the loaded case
    task automatic configure(input integer pass);
        integer index;
        reg [43:0] write;
        for (index = 0; index < case_write_count[pass]; index = index + 1) begin
            write = case_writes[pass * MAX_WRITES + index];
            register_write(write[43:32], write[31:0]);
        end
    endtask

    // ------------------------------------------------------------------
    // Commands and status
    // ------------------------------------------------------------------

    integer passes_started = 0;
    integer passes_streamed = 0;
    integer commands_taken = 0;

    // Write CONTROL; a START opens a pass for the source check
    task automatic command(input [31:0] bits);
        register_write(CONTROL_ADDRESS, bits);
        if (bits[0]) begin
            passes_started = passes_started + 1;
        end
    endtask

    task automatic read_status(output reg [31:0] status);
        register_read(STATUS_ADDRESS, status);
    endtask

    // Check the status fields in mask; the count field is compared in binary
    task automatic expect_status(input [31:0] mask, input [31:0] value, input integer count, input string what);
        reg [31:0] status;
        read_status(status);
        if ((status & mask & ~COUNT) !== (value & mask & ~COUNT)) begin
            fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
        end
        if (count >= 0 && gray_count(status) != (count % 16)) begin
            fail($sformatf("%s: CMD_COUNT %0d, expected %0d", what, gray_count(status), count % 16));
        end
    endtask

    // Poll STATUS until the core has taken count commands
    task automatic wait_taken(input integer count, input integer limit_cycles);
        reg [31:0] status;
        integer    start;
        start = core_cycle;
        read_status(status);
        while (gray_count(status) != (count % 16) && core_cycle - start < limit_cycles) begin
            read_status(status);
        end
        if (gray_count(status) != (count % 16)) begin
            fail_stuck($sformatf("core took %0d commands, expected %0d", gray_count(status), count % 16));
        end

        // Let the other synchronized fields catch up
        repeat (4) @(posedge clk_reg);
    endtask

    // Poll STATUS until count commands are taken and BUSY reads low well after the last one
    task automatic wait_idle(input integer count, input integer limit_cycles);
        reg [31:0] status;
        integer    start;
        integer    matched;
        reg        idle;

        start   = core_cycle;
        matched = -1;
        idle    = 1'b0;
        while (!idle && core_cycle - start < limit_cycles) begin
            read_status(status);
            if (gray_count(status) == (count % 16) && !status[0]) begin
                if (matched < 0) begin
                    matched = core_cycle;
                end else if (core_cycle - matched >= 50 && !status[1]) begin
                    idle = 1'b1;
                end
            end else begin
                matched = -1;
            end
        end
        if (!idle) begin
            fail_stuck($sformatf("core not idle after %0d cycles (STATUS %h, %0d commands expected)", limit_cycles, status, count));
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Clock edges covering a reset of register_cycles clk_reg cycles
    function automatic integer core_edges(input integer register_cycles);
        core_edges = (register_cycles * 10000 + period_ps - 1) / period_ps + 1;
    endfunction

    // Assert the core reset between edges and release it on an edge once its length has passed
    task automatic pulse_core_reset(input integer register_cycles);
        @(posedge clk_core);
        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        repeat (core_edges(register_cycles) - 1) @(posedge clk_core);
        core_edge();
        rst_core_n = 1'b1;
    endtask

    // Assert the core reset between edges while a beat is offered and proj_ready is high, so that the next
    // edge would take it
    task automatic pulse_core_reset_in_transfer(input integer register_cycles);
        integer waited;
        waited = 0;
        @(posedge clk_core);
        #(0.3 * period_ns);
        while (!(proj_valid && proj_ready) && waited < 2000) begin
            @(posedge clk_core);
            #(0.3 * period_ns);
            waited = waited + 1;
        end
        if (!(proj_valid && proj_ready)) begin
            fail("no beat offered with proj_ready high to assert the core reset on");
        end
        phase($sformatf("core reset asserted with beat %0d offered and proj_ready high", source_position));
        rst_core_n = 1'b0;
        repeat (core_edges(register_cycles) - 1) @(posedge clk_core);
        core_edge();
        rst_core_n = 1'b1;
    endtask

    // Assert the register reset just before an edge and release it on an edge once its length has passed
    task automatic pulse_register_reset(input integer register_cycles);
        @(negedge clk_reg);
        #(4.8);
        rst_reg_n = 1'b0;
        repeat (register_cycles) @(posedge clk_reg);
        register_edge();
        rst_reg_n = 1'b1;
    endtask

    // Assert both resets together and release the core reset offset core cycles after the register reset;
    // the task returns on the register reset's release edge
    task automatic pulse_both_resets(input integer register_cycles, input integer offset);
        real core_delay;
        @(negedge clk_reg);
        #(4.8);
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        core_delay = 10.0 * register_cycles + 0.2 + (offset - 0.5) * period_ns;
        fork
            begin
                #(core_delay);
                core_edge();
                rst_core_n = 1'b1;
            end
        join_none
        repeat (register_cycles) @(posedge clk_reg);
        register_edge();
        rst_reg_n = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Projection source
    // ------------------------------------------------------------------

    reg [271:0] stream_beat [0:MAX_STREAM-1];
    reg [1:0]   stream_mark [0:MAX_STREAM-1];
    integer     stream_length = 0;
    integer     source_position = 0;
    reg         source_enable = 1'b0;
    reg         source_taken = 1'b0;
    integer     source_gap_percent = 0;
    integer     beats_accepted = 0;
    integer     views_accepted = 0;
    integer     view_cycle [0:MAX_VIEWS-1];
    integer     last_beat_cycle = 0;

    task automatic stream_clear();
        stream_length = 0;
    endtask

    task automatic stream_push(input [271:0] beat, input [1:0] mark);
        if (stream_length < MAX_STREAM) begin
            stream_beat[stream_length] = beat;
            stream_mark[stream_length] = mark;
            stream_length = stream_length + 1;
        end else begin
            fail("stream buffer full");
        end
    endtask

    // Append beats first .. first + count - 1 of a pass; counted beats mark view starts and the pass end
    task automatic stream_add_pass(input integer pass, input integer first, input integer count, input reg counted);
        integer index;
        reg [271:0] beat;
        reg [1:0]   mark;
        for (index = first; index < first + count; index = index + 1) begin
            beat = case_beats[pass * MAX_BEATS + index];
            mark[0] = counted && (index == case_beat_count[pass] - 1);
            mark[1] = counted && beat[256 + START_OF_VIEW];
            stream_push(beat, mark);
        end
    endtask

    // Append beats that carry no view mark, which the distributor must drop
    task automatic stream_add_junk(input integer count);
        integer index;
        reg [271:0] beat;
        for (index = 0; index < count; index = index + 1) begin
            beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            beat[256 + END_OF_VIEW] = 1'b0;
            beat[256 + START_OF_VIEW] = 1'b0;
            beat[256 + START_OF_PASS] = 1'b0;
            stream_push(beat, 2'b00);
        end
    endtask

    // Append a pass with dropped beats before each view and a stray start of pass on view 1
    task automatic stream_add_pass_with_junk(input integer pass);
        integer index;
        integer view;
        reg [271:0] beat;
        reg [1:0]   mark;
        view = 0;

        // Lead with a stray one-beat view, which must not open the pass
        stream_add_junk(2);
        beat = case_beats[pass * MAX_BEATS + 1];
        beat[256 + START_OF_VIEW] = 1'b1;
        beat[256 + START_OF_PASS] = 1'b0;
        beat[256 + END_OF_VIEW] = 1'b1;
        stream_push(beat, 2'b00);
        stream_add_junk(1);
        for (index = 0; index < case_beat_count[pass]; index = index + 1) begin
            beat = case_beats[pass * MAX_BEATS + index];
            if (beat[256 + START_OF_VIEW]) begin
                if (view > 0) begin
                    stream_add_junk(1 + view % 3);
                end
                if (view == 1) begin
                    beat[256 + START_OF_PASS] = 1'b1;
                end
                view = view + 1;
            end
            mark[0] = (index == case_beat_count[pass] - 1);
            mark[1] = beat[256 + START_OF_VIEW];
            stream_push(beat, mark);
        end
    endtask

    task automatic source_restart();
        source_position = 0;
        views_accepted  = 0;
        source_enable   = 1'b1;
    endtask

    task automatic wait_source_done(input integer limit_cycles);
        integer start;
        start = core_cycle;
        while (source_position < stream_length && core_cycle - start < limit_cycles) begin
            @(posedge clk_core);
        end
        if (source_position < stream_length) begin
            fail_stuck($sformatf("source stuck at beat %0d of %0d (proj_ready low)", source_position, stream_length));
        end
    endtask

    // Note an accepted beat
    task automatic accept_beat();
        reg [1:0] mark;
        mark = stream_mark[source_position];
        if (monitors_on && core_reset_edges == 0 && passes_started <= passes_streamed) begin
            fail($sformatf("beat %0d accepted while no pass runs", source_position));
        end
        if (mark[1] && views_accepted < MAX_VIEWS) begin
            view_cycle[views_accepted] = core_cycle;
            views_accepted = views_accepted + 1;
        end
        if (mark[0]) begin
            passes_streamed = passes_streamed + 1;
            last_beat_cycle = core_cycle;
        end
        beats_accepted  = beats_accepted + 1;
        source_position = source_position + 1;
    endtask

    // Present beats in order, holding each until it is accepted
    always begin
        @(negedge clk_core);
        source_taken = proj_valid && proj_ready;
        core_edge();
        if (source_taken) begin
            accept_beat();
        end
        if (!source_enable) begin
            proj_valid = 1'b0;
        end else if (proj_valid && !source_taken) begin
            proj_valid = 1'b1;
        end else if (source_position < stream_length && $urandom_range(0, 99) >= source_gap_percent) begin
            proj_valid = 1'b1;
            proj_tag   = stream_beat[source_position][271:256];
            proj_data  = stream_beat[source_position][255:0];
        end else begin
            proj_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Voxel receiver
    // ------------------------------------------------------------------

    integer ready_mode = READY_ALWAYS;
    integer ready_percent = 100;
    integer stretch_left = 0;
    reg     stretch_level = 1'b1;
    integer stretch_low_min = 500;
    integer stretch_low_max = 1500;
    integer stretch_high_min = 300;
    integer stretch_high_max = 800;

    // Drive vox_tready in the chosen pattern
    always begin
        core_edge();
        if (ready_mode == READY_RANDOM) begin
            vox_tready = ($urandom_range(0, 99) < ready_percent);
        end else if (ready_mode == READY_STRETCH) begin
            if (stretch_left <= 0) begin
                stretch_level = !stretch_level;
                if (stretch_level) begin
                    stretch_left = $urandom_range(stretch_high_min, stretch_high_max);
                end else begin
                    stretch_left = $urandom_range(stretch_low_min, stretch_low_max);
                end
            end
            stretch_left = stretch_left - 1;
            vox_tready = stretch_level;
        end else begin
            vox_tready = 1'b1;
        end
    end

    integer     receive_mode = RECEIVE_NONE;
    integer     receive_pass = 0;
    reg [31:0]  receive_sum = 32'b0;
    integer     lane_count [0:MAX_LANES-1];
    reg         lane_open [0:MAX_LANES-1];
    reg         lane_done [0:MAX_LANES-1];
    integer     packets_done = 0;
    integer     drains_done = 0;
    integer     beats_received = 0;
    integer     drain_first_cycle = -1;
    integer     cut_packets = 0;
    reg         unexpected_reported = 1'b0;
    reg         stalled = 1'b0;
    reg [127:0] stalled_data = 128'b0;
    reg [4:0]   stalled_id = 5'b0;
    reg         stalled_user = 1'b0;
    reg         stalled_last = 1'b0;

    // Expect the next drain: the sums of a pass, or zeros
    task automatic expect_drain(input integer mode, input integer pass);
        integer lane;
        receive_mode = mode;
        receive_pass = pass;
        packets_done = 0;
        drain_first_cycle = -1;
        unexpected_reported = 1'b0;
        for (lane = 0; lane < MAX_LANES; lane = lane + 1) begin
            lane_done[lane] = 1'b0;
        end
    endtask

    task automatic wait_drain(input integer count, input integer limit_cycles);
        integer start;
        integer lane;
        start = core_cycle;
        while (drains_done < count && core_cycle - start < limit_cycles) begin
            @(posedge clk_core);
        end
        if (drains_done < count) begin
            fail_stuck($sformatf("drain incomplete: %0d of %0d packets", packets_done, lanes_total));
        end

        // check one packet per lane
        for (lane = 0; lane < lanes_total; lane = lane + 1) begin
            if (!lane_done[lane]) begin
                fail($sformatf("lane %0d sent no packet in the drain", lane));
            end
        end
    endtask

    // Check one transferred voxel beat
    task automatic receive_beat();
        integer     lane;
        integer     beat;
        reg [127:0] expected;

        beats_received = beats_received + 1;
        if (receive_mode == RECEIVE_NONE) begin
            if (!unexpected_reported) begin
                fail($sformatf("vox beat with no result due (tid %0d, tuser %b)", vox_tid, vox_tuser));
            end
            unexpected_reported = 1'b1;
        end else if (vox_tid >= lanes_total) begin
            fail($sformatf("vox_tid %0d out of range", vox_tid));
        end else begin
            lane = vox_tid;

            // open a packet at vox_tuser
            if (!lane_open[lane]) begin
                if (!vox_tuser) begin
                    fail($sformatf("lane %0d: beat without vox_tuser outside a packet", lane));
                end
                if (lane_done[lane]) begin
                    fail($sformatf("lane %0d: second packet in one drain", lane));
                end
                lane_open[lane]  = 1'b1;
                lane_count[lane] = 0;
            end else if (vox_tuser) begin
                fail($sformatf("lane %0d: vox_tuser at beat %0d", lane, lane_count[lane]));
            end
            beat = lane_count[lane];
            if (vox_tlast != (beat == PACKET_BEATS - 1)) begin
                fail($sformatf("lane %0d beat %0d: vox_tlast %b", lane, beat, vox_tlast));
            end
            if (drain_first_cycle < 0) begin
                drain_first_cycle = core_cycle;
            end

            // compare the sums
            expected = 128'b0;
            if (receive_mode == RECEIVE_CHECK) begin
                expected = case_drain[receive_pass * DRAIN_BEATS + lane * PACKET_BEATS + beat];
            end else if (receive_mode == RECEIVE_SAME) begin
                expected = {4{receive_sum}};
            end
            if (receive_mode != RECEIVE_ANY && vox_tdata !== expected) begin
                fail($sformatf("lane %0d beat %0d: expected %h got %h", lane, beat, expected, vox_tdata));
            end

            // close the packet at its last beat
            lane_count[lane] = beat + 1;
            if (beat == PACKET_BEATS - 1 || vox_tlast) begin
                lane_open[lane] = 1'b0;
                lane_done[lane] = 1'b1;
                packets_done = packets_done + 1;
                if (packets_done == lanes_total) begin
                    drains_done  = drains_done + 1;
                    receive_mode = RECEIVE_NONE;
                end
            end
        end
    endtask

    // Check the core-side ports at the falling edge of clk_core
    always @(negedge clk_core) begin : core_ports
        integer lane;
        if (monitors_on) begin

            // check quiet ports in core reset
            if ((!rst_core_n || core_reset_edges > 0) && proj_ready) begin
                fail("proj_ready high during core reset");
            end
            if (core_reset_edges >= CORE_QUIET_EDGES && vox_tvalid) begin
                fail("vox_tvalid high during core reset");
            end

            // cut open packets and abandon the pass once the reset has acted
            if (core_reset_edges == CORE_QUIET_EDGES) begin
                for (lane = 0; lane < MAX_LANES; lane = lane + 1) begin
                    if (lane_open[lane]) begin
                        cut_packets = cut_packets + 1;
                    end
                    lane_open[lane] = 1'b0;
                end
                passes_streamed = passes_started;
                receive_mode = RECEIVE_NONE;
            end

            // check that a stalled beat holds
            if (stalled && rst_core_n && core_reset_edges == 0) begin
                if (!vox_tvalid || vox_tdata !== stalled_data || vox_tid !== stalled_id ||
                    vox_tuser !== stalled_user || vox_tlast !== stalled_last) begin
                    fail("vox beat changed before it was accepted");
                end
            end

            if (vox_tvalid && vox_tready) begin
                receive_beat();
            end else if (vox_tvalid && receive_mode == RECEIVE_NONE && !unexpected_reported && core_reset_edges == 0) begin
                fail($sformatf("vox_tvalid with no result due (tid %0d)", vox_tid));
                unexpected_reported = 1'b1;
            end

            stalled      = vox_tvalid && !vox_tready;
            stalled_data = vox_tdata;
            stalled_id   = vox_tid;
            stalled_user = vox_tuser;
            stalled_last = vox_tlast;
        end
    end

    // Check that proj_ready falls with rst_core_n itself, before the edge that would take a beat
    always @(negedge rst_core_n) begin
        #(0.001);
        if (monitors_on && !rst_core_n && proj_ready) begin
            fail("proj_ready high 1 ps after rst_core_n fell");
        end
    end

    always @(posedge clk_core) begin
        if (monitors_on && !rst_core_n && proj_ready) begin
            fail($sformatf("proj_ready high at a clk_core edge during core reset (proj_valid %b)", proj_valid));
        end
    end

    // ------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------

    // Reset both domains at power-up and release them on their own edges
    task automatic power_up();
        integer lane;
        for (lane = 0; lane < MAX_LANES; lane = lane + 1) begin
            lane_open[lane]  = 1'b0;
            lane_done[lane]  = 1'b0;
            lane_count[lane] = 0;
        end
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        repeat (2) @(posedge clk_reg);

        // Judge no output until the reset has had time to act
        monitors_on = 1'b1;
        repeat (3) @(posedge clk_reg);
        register_edge();
        rst_reg_n = 1'b1;
        core_edge();
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_reg);
    endtask

    // Configure, start and stream one pass of the loaded case
    task automatic run_pass(input integer pass, input integer drain_mode, input integer drain_pass, input reg junk);
        integer drains_before;

        if (drain_mode == RECEIVE_NONE) begin
            phase($sformatf("pass %0d of %s, nothing held", pass, case_name));
        end else begin
            phase($sformatf("pass %0d of %s, draining pass %0d", pass, case_name, drain_pass));
        end
        configure(pass);
        stream_clear();
        if (junk) begin
            stream_add_pass_with_junk(pass);
        end else begin
            stream_add_pass(pass, 0, case_beat_count[pass], 1'b1);
        end
        source_restart();
        expect_drain(drain_mode, drain_pass);
        drains_before = drains_done;
        command(START);
        commands_taken = commands_taken + 1;
        wait_source_done(pass_limit(pass));
        wait_idle(commands_taken, pass_limit(pass));
        if (drain_mode != RECEIVE_NONE) begin
            wait_drain(drains_before + 1, 100);
        end
        expect_status(PENDING | BUSY | HELD, HELD, commands_taken, "after the pass");
    endtask

    // Flush and check the drained sums
    task automatic run_flush(input integer drain_mode, input integer drain_pass);
        integer drains_before;

        phase("flush");
        expect_drain(drain_mode, drain_pass);
        drains_before = drains_done;
        command(FLUSH);
        commands_taken = commands_taken + 1;
        wait_drain(drains_before + 1, 60000);
        wait_idle(commands_taken, 20000);
        expect_status(PENDING | BUSY | HELD, 32'b0, commands_taken, "after the flush");
    endtask

    // Run every pass of the loaded case back to back, then a flush
    task automatic run_case(input reg junk);
        integer pass;
        for (pass = 0; pass < case_passes; pass = pass + 1) begin
            if (pass == 0) begin
                run_pass(pass, RECEIVE_NONE, 0, junk);
            end else begin
                run_pass(pass, RECEIVE_CHECK, pass - 1, junk);
            end
        end
        run_flush(RECEIVE_CHECK, case_passes - 1);
    endtask

    // Rebuild the stream as the rest of the interrupted pass followed by the whole pass
    task automatic restart_stream_mid_pass(input integer pass);
        integer rest;
        rest = source_position;
        if (rest >= case_beat_count[pass]) begin
            rest = case_beat_count[pass] / 2;
        end
        stream_clear();
        stream_add_pass(pass, rest, case_beat_count[pass] - rest, 1'b0);
        stream_add_pass(pass, 0, case_beat_count[pass], 1'b1);
        source_position = 0;
        views_accepted  = 0;
    endtask

    // Wait until the source has had a number of beats accepted
    task automatic wait_beats(input integer count, input integer limit_cycles);
        integer start;
        start = core_cycle;
        while (source_position < count && core_cycle - start < limit_cycles) begin
            @(posedge clk_core);
        end
        if (source_position < count) begin
            fail_stuck($sformatf("source stuck at beat %0d", source_position));
        end
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Sustained pass with a FLUSH queued behind it
    task automatic test_workload();
        integer views;
        integer view;
        real    cycles;
        string  spacing;

        load_case("workload");
        watchdog_cycles = 40000;

        phase("sustained pass with proj_valid always high, FLUSH queued behind it");
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        commands_taken = 1;
        wait_taken(1, 2000);
        command(FLUSH);
        expect_status(PENDING | BUSY, PENDING | BUSY, 1, "FLUSH queued behind the pass");
        expect_drain(RECEIVE_CHECK, 0);
        commands_taken = 2;
        wait_source_done(pass_limit(0));
        wait_drain(1, pass_limit(0));
        wait_idle(2, 20000);
        expect_status(PENDING | BUSY | HELD | CROP_ERROR, 32'b0, 2, "after the flush");

        // The last view needs at least one cycle per voxel after its last beat.
        if (drain_first_cycle < last_beat_cycle + 1024) begin
            fail($sformatf("flush drained at cycle %0d, before the pass ended (last beat at %0d)", drain_first_cycle, last_beat_cycle));
        end

        // View 1's first beat is admitted as soon as view 0 has loaded, which is when the lanes start
        // view 0, and the queued flush sends its first beat a few cycles after the last view's last
        // ray. Every ray of the pass falls between the two, so their span measures the sustained rate
        // without the first load. The flush's start-up, a few tens of cycles, counts against it.
        views = case_views[0];
        if (views < 2 || views_accepted != views) begin
            fail($sformatf("workload: %0d views accepted of %0d", views_accepted, views));
        end else begin
            spacing = "";
            for (view = 1; view < views; view = view + 1) begin
                spacing = $sformatf("%s %0d", spacing, view_cycle[view] - view_cycle[view - 1]);
            end
            phase($sformatf("cycles between view admissions:%s", spacing));
            cycles = drain_first_cycle - view_cycle[1];
            phase($sformatf("%0d rays in %0d cycles from view 1's admission to the flush, %0.3f rays per cycle with the first load",
                            case_rays[0], drain_first_cycle - view_cycle[1], 1.0 * case_rays[0] / (drain_first_cycle - view_cycle[0])));
            $display("FIGURE rays_per_cycle %0.3f", case_rays[0] / cycles);
            $display("FIGURE steady_start_ns %0d", view_cycle[1] * period_ps / 1000);
            $display("FIGURE steady_end_ns %0d", drain_first_cycle * period_ps / 1000);
        end
    endtask

    // Ray counts, row-end weights and off-detector voxels. Mixed one- and two-ray voxels would show
    // two accumulator writes in one cycle as a wrong sum.
    task automatic test_edges();
        load_case("edges");
        watchdog_cycles = 45000;
        run_case(1'b0);
    endtask

    // Back-to-back window beats to lanes that read straddling neighborhoods, then to lanes that read
    // one word parity. A write queue overflow is internal, so the bench sees it as a wrong sum.
    task automatic test_burst();
        load_case("burst");
        watchdog_cycles = 90000;
        run_case(1'b0);
        run_one_parity();
    endtask

    // Move the burst case's detector centre up by two channels, so that the lanes of tile column 0
    // read window channel 5 for every ray. They then read only the odd word parity, whose write
    // queue fills from back-to-back beats while the even one empties. Every sample of a view holds
    // the same value, which interpolates and normalizes exactly to itself, and every voxel has four
    // rays in every view (reference model), so every sum is the sum of the view values. A window
    // word that is lost leaves an older view's value, or the power-up contents, in its slot.
    task automatic run_one_parity();
        integer    index;
        integer    view;
        integer    beat;
        reg [43:0] write;
        reg [15:0] tag;
        reg [15:0] value;
        reg [31:0] total;
        reg [1:0]  mark;

        phase("lanes reading one word parity under back-to-back beats, constant samples per view");
        for (index = 0; index < case_write_count[0]; index = index + 1) begin
            write = case_writes[index];
            if (write[43:32] == DETECTOR_ADDRESS) begin
                write[23:0] = write[23:0] + 24'h002000;
            end
            register_write(write[43:32], write[31:0]);
        end

        // Send window groups 0 to 7, where every lane's crop starts, each group's 16 beats together
        stream_clear();
        total = 32'b0;
        for (view = 0; view < case_views[0]; view = view + 1) begin
            value = 16'd1201 + 16'd1103 * view[15:0];
            if (view % 2 == 1) begin
                value = -value;
            end
            total = total + {{16{value[15]}}, value};
            for (beat = 0; beat < 128; beat = beat + 1) begin
                tag = 16'b0;
                tag[2:0]   = beat[6:4];
                tag[10:9]  = beat[1:0];
                tag[12:11] = beat[3:2];
                tag[START_OF_VIEW] = (beat == 0);
                tag[START_OF_PASS] = (beat == 0 && view == 0);
                tag[END_OF_VIEW]   = (beat == 127);
                mark[0] = (beat == 127 && view == case_views[0] - 1);
                mark[1] = (beat == 0);
                stream_push({tag, {16{value}}}, mark);
            end
        end

        source_restart();
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        commands_taken = commands_taken + 1;
        wait_source_done(pass_limit(0));
        wait_idle(commands_taken, pass_limit(0));
        expect_status(PENDING | BUSY | HELD, HELD, commands_taken, "after the one-parity pass");

        receive_sum = total;
        run_flush(RECEIVE_SAME, 0);
    endtask

    // Exact 0, 45, 90, 135, 180 and 270 degree views with four rays per voxel
    task automatic test_angles();
        load_case("angles");
        watchdog_cycles = 60000;
        run_case(1'b0);
    endtask

    // A crop that does not fit: sticky error, sums still exact
    task automatic test_crop_error();
        load_case("crop_error");
        watchdog_cycles = 20000;
        run_pass(0, RECEIVE_NONE, 0, 1'b0);
        expect_status(CROP_ERROR, CROP_ERROR, -1, "after a pass with a crop that does not fit");
        if (case_passes > 1) begin
            run_pass(1, RECEIVE_CHECK, 0, 1'b0);
            run_flush(RECEIVE_CHECK, 1);
        end else begin
            run_flush(RECEIVE_CHECK, 0);
            expect_status(CROP_ERROR, CROP_ERROR, -1, "after the flush");
        end

        // Clear the error with a core reset
        phase("core reset clears CROP_ERROR");
        pulse_core_reset(4);
        repeat (6) @(posedge clk_reg);
        expect_status(CROP_ERROR | HELD | BUSY, 32'b0, 0, "after a core reset");
    endtask

    // Two passes; the second drains the first under long vox_tready stalls; configuration written in pass 0
    task automatic test_two_pass();
        integer drains_before;

        load_case("two_pass");
        if (case_passes < 2) begin
            fail("case two_pass has fewer than two passes");
            finish_bench();
        end
        watchdog_cycles = 45000;

        phase("pass 0, then pass 1 configured while pass 0 runs");
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        stream_add_pass(1, 0, case_beat_count[1], 1'b1);
        source_restart();
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        commands_taken = commands_taken + 1;
        wait_taken(1, 2000);

        // Write pass 1's configuration into the running pass, then queue its START
        configure(1);
        expect_status(BUSY | HELD, BUSY, 1, "pass 0 running");
        command(START);
        expect_status(PENDING, PENDING, 1, "START while pass 0 runs");

        // The drain of pass 0 is due once pass 0 is done.
        phase("pass 1 drains pass 0 with vox_tready held low for long stretches");
        wait_beats(case_beat_count[0], pass_limit(0));
        ready_mode = READY_STRETCH;
        expect_drain(RECEIVE_CHECK, 0);
        drains_before = drains_done;
        commands_taken = commands_taken + 1;
        wait_source_done(pass_limit(0) + pass_limit(1));
        wait_idle(commands_taken, pass_limit(1));
        wait_drain(drains_before + 1, 100);
        ready_mode = READY_ALWAYS;
        expect_status(PENDING | BUSY | HELD, HELD, commands_taken, "after pass 1");

        run_flush(RECEIVE_CHECK, 1);
    endtask

    // Source gaps, dropped beats and random back-pressure
    task automatic test_stalls();
        load_case("two_pass");
        watchdog_cycles = 50000;
        source_gap_percent = 30;
        ready_mode = READY_RANDOM;
        ready_percent = 45;
        run_case(1'b1);
    endtask

    // Register map, handshake, and commands meeting a running pass
    task automatic test_regs();
        integer    index;
        integer    slot;
        reg [31:0] value;
        reg [31:0] value1;
        reg [31:0] value2;
        reg [31:0] pattern;
        reg [11:0] unlisted [0:7];
        reg        done;

        load_case("edges");
        watchdog_cycles = 80000;

        phase("reset values");
        expect_register(ID_ADDRESS, ID_VALUE, "ID");
        expect_register(CONTROL_ADDRESS, 32'b0, "CONTROL");
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            expect_register(config_address(index), 32'b0, "reset value");
        end
        expect_register(STATUS_ADDRESS, 32'b0, "STATUS");

        phase("read and write every field");
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            register_write(config_address(index), 32'hFFFFFFFF);
            expect_register(config_address(index), config_mask(index), "all ones");
            register_write(config_address(index), 32'h00000000);
            expect_register(config_address(index), 32'b0, "all zeros");
        end
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            pattern = 32'h9E3779B9 * (index + 1);
            register_write(config_address(index), pattern);
        end
        register_write(ID_ADDRESS, 32'h0);
        register_write(CONTROL_ADDRESS, 32'h0);
        register_write(STATUS_ADDRESS, 32'hFFFFFFFF);
        expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
        expect_register(CONTROL_ADDRESS, 32'b0, "CONTROL after a write of 0");
        expect_register(STATUS_ADDRESS, 32'b0, "STATUS after writing ones");

        phase("unlisted addresses");
        unlisted[0] = 12'h00C;
        unlisted[1] = 12'h028;
        unlisted[2] = 12'h02C;
        unlisted[3] = 12'h040;
        unlisted[4] = 12'h07C;
        unlisted[5] = 12'h100;
        unlisted[6] = 12'h810;
        unlisted[7] = 12'hFFC;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            register_write(unlisted[slot], 32'hFFFFFFFF);
            expect_register(unlisted[slot], 32'b0, "unlisted address");
        end
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            pattern = 32'h9E3779B9 * (index + 1);
            expect_register(config_address(index), pattern & config_mask(index), "pattern");
        end

        // Drive the complement on reg_wdata, which a read must ignore, and read each register again
        phase("reads change no register, whatever reg_wdata holds");
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            pattern = 32'h9E3779B9 * (index + 1);
            register_access(1'b0, config_address(index), ~pattern, 1'b1, value, done);
            if (!done || value !== (pattern & config_mask(index))) begin
                fail($sformatf("read of %h with reg_wdata %h: %h, expected %h", config_address(index), ~pattern,
                               value, pattern & config_mask(index)));
            end
            expect_register(config_address(index), pattern & config_mask(index), "second read");
        end

        phase("byte address bits ignored, reg_req held over three reads");
        register_write(VIEWS_ADDRESS | 12'h3, 32'h00001234);
        expect_register(VIEWS_ADDRESS, 32'h00001234, "VIEWS written at offset 3");
        expect_register(ID_ADDRESS | 12'h2, ID_VALUE, "ID read at offset 2");
        register_read_burst(ID_ADDRESS, VIEWS_ADDRESS, ROW3_ADDRESS, value, value1, value2);
        if (value !== ID_VALUE || value1 !== 32'h00001234 || value2 !== ((32'h9E3779B9 * 10) & 32'hFFFF)) begin
            fail($sformatf("held reg_req: read %h %h %h", value, value1, value2));
        end

        phase("START and FLUSH in one write");
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        expect_drain(RECEIVE_NONE, 0);
        command(START | FLUSH);
        commands_taken = 1;
        wait_taken(1, 2000);
        expect_status(PENDING | BUSY | OVERRUN, BUSY, 1, "pass waiting for its stream");

        phase("command while busy pends, command while pending is dropped");
        command(START);
        expect_status(PENDING | BUSY | OVERRUN, PENDING | BUSY, 1, "START while a pass runs");
        command(FLUSH);
        expect_status(PENDING | BUSY | OVERRUN, PENDING | BUSY | OVERRUN, 1, "FLUSH while a command is pending");
        register_write(STATUS_ADDRESS, ~OVERRUN);
        expect_status(OVERRUN | PENDING, OVERRUN | PENDING, 1, "OVERRUN after writing 0 to it");
        register_write(STATUS_ADDRESS, OVERRUN);
        expect_status(OVERRUN | PENDING, PENDING, 1, "OVERRUN cleared");

        // Write a different configuration, which neither queued pass may see
        phase("configuration written during the pass");
        for (index = 1; index < CONFIG_REGISTERS; index = index + 1) begin
            register_write(config_address(index), 32'h5A5A5A5A ^ index);
        end
        source_restart();
        wait_beats(case_beat_count[0], pass_limit(0));
        expect_drain(RECEIVE_CHECK, 0);
        commands_taken = 2;
        wait_source_done(pass_limit(0));
        wait_idle(2, pass_limit(0));
        wait_drain(1, 100);
        expect_status(PENDING | BUSY | HELD | OVERRUN, HELD, 2, "after the second pass");

        run_flush(RECEIVE_CHECK, 0);

        // Count on to 9 so that every bit of the Gray-coded CMD_COUNT rises
        phase("CMD_COUNT through 9 with flushes of zeros");
        for (slot = 0; slot < 6; slot = slot + 1) begin
            run_flush(RECEIVE_ZERO, 0);
        end
    endtask

    // Core reset alone in mid-view and in mid-drain
    task automatic test_reset_core();
        integer first_beat;

        load_case("edges");
        watchdog_cycles = 50000;
        configure(0);

        phase("core reset in mid-view with a FLUSH pending");
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        wait_taken(1, 2000);
        if (case_views[0] > 1) begin
            while (views_accepted < 2 && core_cycle < watchdog_cycles) @(posedge clk_core);
            repeat (40) @(posedge clk_core);
        end else begin
            wait_beats(case_beat_count[0] / 2, pass_limit(0));
        end
        command(FLUSH);
        expect_status(PENDING, PENDING, 1, "FLUSH pending before the reset");
        fork
            pulse_core_reset_in_transfer(4);
            begin
                @(negedge rst_core_n);
                repeat (CORE_QUIET_EDGES + 3) @(posedge clk_core);
                restart_stream_mid_pass(0);
            end
        join

        // Access the register port and start in the first clk_reg cycle after the release
        phase("START in the first cycle after the release, source restarted mid-pass");
        command(START);
        commands_taken = 1;
        wait_taken(1, 2000);
        expect_status(ABORTED | PENDING, ABORTED, 1, "after the core reset");
        register_write(STATUS_ADDRESS, ABORTED);
        expect_status(ABORTED, 32'b0, 1, "CMD_ABORTED cleared");
        wait_source_done(2 * pass_limit(0));
        wait_idle(1, pass_limit(0));
        expect_status(HELD | BUSY, HELD, 1, "after the pass that followed the reset");

        phase("core reset in mid-drain");
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        expect_drain(RECEIVE_CHECK, 0);
        command(START);
        first_beat = beats_received;
        while (beats_received < first_beat + 1200 && core_cycle < watchdog_cycles) @(posedge clk_core);
        fork
            pulse_core_reset(8);
            begin
                repeat (CORE_QUIET_EDGES + 3) @(posedge clk_core);
                restart_stream_mid_pass(0);
                repeat (30) @(posedge clk_core);
                expect_status(CORE_RESET | BUSY | HELD | COUNT, CORE_RESET, 0, "during the core reset");
            end
        join
        if (cut_packets == 0) begin
            fail("core reset in mid-drain cut no packet");
        end

        phase("START in the first cycle after the release");
        command(START);
        commands_taken = 1;
        wait_source_done(2 * pass_limit(0));
        wait_idle(1, pass_limit(0));
        expect_status(HELD | BUSY | CORE_RESET | ABORTED, HELD, 1, "after the pass");

        // The next drain must open every lane's packet with vox_tuser
        ready_mode = READY_ALWAYS;
        run_flush(RECEIVE_CHECK, 0);
    endtask

    // Hold reg_req over back-to-back transfers and assert the register reset in the middle of a cycle in
    // which reg_ack is high; the acknowledged access is a write when write_last is set
    task automatic reset_register_in_acknowledge(input reg write_last);
        integer transfers;
        integer waited;

        register_edge();
        reg_req   = 1'b1;
        reg_we    = 1'b0;
        reg_addr  = ID_ADDRESS;
        reg_wdata = 32'h00001234;
        transfers = 0;
        waited    = 0;
        while (transfers < 3 && waited < 20) begin
            @(negedge clk_reg);
            waited = waited + 1;
            if (reg_ack) begin
                transfers = transfers + 1;
                if (transfers < 3) begin
                    register_edge();
                    reg_we   = write_last && transfers == 2;
                    reg_addr = (transfers == 2) ? VIEWS_ADDRESS : STATUS_ADDRESS;
                end
            end
        end
        if (transfers < 3) begin
            fail("held reg_req: transfers missing before the register reset");
        end

        // assert between edges with reg_ack high
        #(1.0);
        rst_reg_n = 1'b0;
        register_edge();
        reg_req = 1'b0;
        reg_we  = 1'b0;
        repeat (4) @(posedge clk_reg);
        register_edge();
        rst_reg_n = 1'b1;
    endtask

    // Register reset alone during a pass, a register access and command handshakes
    task automatic test_reset_reg();
        reg [31:0] value;
        reg [31:0] status;
        reg        done;
        integer    index;
        integer    trial;
        integer    taken;
        integer    withdrawn;
        integer    count;
        real       delay;

        load_case("edges");
        watchdog_cycles = 45000;

        phase("register reset in an acknowledged read, then in an acknowledged write, reg_req held");
        reset_register_in_acknowledge(1'b0);
        reset_register_in_acknowledge(1'b1);
        expect_register(VIEWS_ADDRESS, 32'b0, "VIEWS after a register reset in its write");

        phase("register reset during a pass, a pending START and a register read");
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        commands_taken = 1;
        wait_taken(1, 2000);
        command(START);
        expect_status(PENDING | BUSY, PENDING | BUSY, 1, "START pending");

        // Raise a read and assert the reset before its acknowledge
        fork
            register_access(1'b0, ID_ADDRESS, 32'b0, 1'b1, value, done);
            begin
                @(posedge clk_reg);
                #(4.0);
                rst_reg_n = 1'b0;
                repeat (4) @(posedge clk_reg);
                register_edge();
                rst_reg_n = 1'b1;
            end
        join
        if (done) begin
            fail("register read completed across a register reset");
        end
        passes_started = passes_started - 1;

        // Read from the first cycle after the release; the core's fields read as they were, the START is withdrawn
        expect_status_held(BUSY | count_field(1), 4, "register reset with a pass running");
        expect_status(PENDING | BUSY | OVERRUN | ABORTED, BUSY, 1, "after the register reset");
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            expect_register(config_address(index), 32'b0, "after the register reset");
        end
        expect_register(ID_ADDRESS, ID_VALUE, "ID after the register reset");

        phase("the pass runs on; the withdrawn START never runs");
        wait_source_done(pass_limit(0));
        wait_idle(1, pass_limit(0));
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        repeat (300) @(posedge clk_core);
        if (source_position != 0) begin
            fail("a beat was accepted after the withdrawn START");
        end
        expect_status(PENDING | BUSY | HELD, HELD, 1, "after the pass");
        source_enable = 1'b0;
        run_flush(RECEIVE_CHECK, 0);

        // Take four commands, so that two bits of the Gray-coded count are set
        phase("register reset with four commands taken and a pass waiting for its stream");
        run_flush(RECEIVE_ZERO, 0);
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        commands_taken = commands_taken + 1;
        wait_taken(commands_taken, 2000);
        expect_status(32'hFFFFFFFF, BUSY, commands_taken, "pass waiting for its stream");
        pulse_register_reset(4);
        expect_status_held(BUSY | count_field(commands_taken), 6, "register reset with a pass running");

        phase("register reset with a result held");
        source_restart();
        wait_source_done(pass_limit(0));
        wait_idle(commands_taken, pass_limit(0));
        expect_status(32'hFFFFFFFF, HELD, commands_taken, "result held");
        pulse_register_reset(4);
        expect_status_held(HELD | count_field(commands_taken), 6, "register reset with a result held");
        source_enable = 1'b0;
        run_flush(RECEIVE_CHECK, 0);

        // Assert the register reset at points through a START write and its crossing to an idle core.
        // The request rises at 0 ns, the acknowledge at 10 ns and the transfer is at 20 ns.
        phase("register reset swept over the START handshake");
        source_enable = 1'b0;
        expect_drain(RECEIVE_NONE, 0);
        taken     = 0;
        withdrawn = 0;
        for (trial = 0; trial < 11; trial = trial + 1) begin
            case (trial)
                0: delay = 2.0;
                1: delay = 8.0;
                2: delay = 12.0;
                3: delay = 16.0;
                4: delay = 20.3;
                5: delay = 21.5;
                6: delay = 23.0;
                7: delay = 25.0;
                8: delay = 29.0;
                9: delay = 35.0;
                default: delay = 45.0;
            endcase
            count = commands_taken;
            fork
                register_access(1'b1, CONTROL_ADDRESS, START, 1'b1, value, done);
                begin
                    register_edge();
                    #(delay - 0.1);
                    rst_reg_n = 1'b0;
                end
            join
            repeat (4) @(posedge clk_reg);
            register_edge();
            rst_reg_n = 1'b1;
            register_access(1'b0, STATUS_ADDRESS, 32'b0, 1'b0, status, done);
            repeat (6) @(posedge clk_reg);
            read_status(status);

            // A taken START runs; end it with a core reset, which restarts the count
            if (gray_count(status) == ((count + 1) % 16) && status[1] && !status[0]) begin
                taken = taken + 1;
                pulse_core_reset(4);
                commands_taken = 0;
                repeat (6) @(posedge clk_reg);
                expect_status(BUSY | PENDING, 32'b0, 0, "after the core reset that ends a taken START");
            end else if (gray_count(status) == (count % 16) && !status[0] && !status[1]) begin
                withdrawn = withdrawn + 1;
                repeat (10) @(posedge clk_reg);
                expect_status(PENDING | BUSY, 32'b0, count, "withdrawn START stays withdrawn");
            end else begin
                fail($sformatf("START with a register reset %0.1f ns after its request: STATUS %h, %0d commands before",
                               delay, status, count));
            end
        end
        phase($sformatf("handshake sweep: %0d taken, %0d withdrawn", taken, withdrawn));
    endtask

    // Both resets together from a busy state, and the release swept over a command crossing
    task automatic test_reset_both();
        reg [31:0] status;
        reg        done;
        integer    index;
        integer    offset;
        integer    taken;
        integer    aborted;

        load_case("edges");
        watchdog_cycles = 45000;

        phase("both resets at minimum length from a busy state");
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        command(START);
        command(START);
        repeat ($urandom_range(200, 3000)) @(posedge clk_core);
        pulse_both_resets(4, 0);
        register_access(1'b0, STATUS_ADDRESS, 32'b0, 1'b0, status, done);
        repeat (4) @(posedge clk_reg);
        expect_status(32'hFFFFFFFF, 32'b0, 0, "after both resets");
        for (index = 0; index < CONFIG_REGISTERS; index = index + 1) begin
            expect_register(config_address(index), 32'b0, "after both resets");
        end
        source_enable = 1'b0;
        ready_mode = READY_ALWAYS;

        phase("register reset while the core is held in reset");
        @(posedge clk_core);
        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        repeat (6) @(posedge clk_reg);
        expect_status(32'hFFFFFFFF, CORE_RESET, 0, "core held in reset");
        pulse_register_reset(4);
        expect_status_held(CORE_RESET, 6, "register reset with the core in reset");
        core_edge();
        rst_core_n = 1'b1;
        repeat (6) @(posedge clk_reg);
        expect_status(32'hFFFFFFFF, 32'b0, 0, "after the core reset");

        // Release the core reset before, with and after the register reset, and START at once
        phase("release swept over the START crossing");
        taken   = 0;
        aborted = 0;
        for (offset = -12; offset <= 36; offset = offset + 2) begin
            pulse_both_resets(6, offset);
            register_access(1'b1, CONTROL_ADDRESS, START, 1'b0, status, done);
            if (!done) begin
                fail("START in the first cycle after the register reset got no reg_ack");
            end
            repeat (10) @(posedge clk_reg);
            read_status(status);
            if (gray_count(status) == 1 && status[1] && !status[0] && !status[5]) begin
                taken = taken + 1;
            end else if (gray_count(status) == 0 && !status[1] && !status[0] && status[5]) begin
                aborted = aborted + 1;
            end else begin
                fail($sformatf("core released %0d cycles after the register block: STATUS %h", offset, status));
            end
        end
        phase($sformatf("release sweep: %0d taken, %0d aborted", taken, aborted));

        phase("normal pass after both resets");
        pulse_both_resets(4, 0);
        repeat (4) @(posedge clk_reg);
        commands_taken = 0;
        run_pass(0, RECEIVE_NONE, 0, 1'b0);
        run_flush(RECEIVE_CHECK, 0);
    endtask

    // Flush after a pass, a pass after a flush, a flush during a pass
    task automatic test_flush();
        load_case("edges");
        watchdog_cycles = 90000;

        // The sums are undefined after a reset alone, so only the framing is checked
        phase("flush before the first pass: one packet per lane");
        run_flush(RECEIVE_ANY, 0);
        run_flush(RECEIVE_ZERO, 0);

        // Start with the three-view pass, so that the flush does not follow a first view's slot
        run_pass(1, RECEIVE_NONE, 0, 1'b0);
        run_flush(RECEIVE_CHECK, 1);

        phase("pass after a flush with a FLUSH written during it");
        configure(0);
        stream_clear();
        stream_add_pass(0, 0, case_beat_count[0], 1'b1);
        source_restart();
        expect_drain(RECEIVE_NONE, 0);
        command(START);
        commands_taken = commands_taken + 1;
        wait_taken(commands_taken, 2000);
        command(FLUSH);
        expect_status(PENDING | BUSY, PENDING | BUSY, commands_taken, "FLUSH during a pass");
        wait_source_done(pass_limit(0));

        // Nothing may leave before the last view, which takes at least one cycle per voxel.
        repeat (1000) @(posedge clk_core);
        expect_drain(RECEIVE_CHECK, 0);
        commands_taken = commands_taken + 1;
        wait_drain(drains_done + 1, pass_limit(0));
        wait_idle(commands_taken, 20000);
        expect_status(PENDING | BUSY | HELD, 32'b0, commands_taken, "after the flush");

        phase("flush with nothing held sends zeros");
        run_flush(RECEIVE_ZERO, 0);

        // Five views have gone before, so with the slots taken in turn this pass's views load
        // them in the opposite order to a two-view pass after a reset.
        phase("two-view pass after an odd number of views, drained by the next pass");
        run_pass(0, RECEIVE_NONE, 0, 1'b0);
        run_pass(1, RECEIVE_CHECK, 0, 1'b0);
        run_flush(RECEIVE_CHECK, 1);

        phase("core reset alone, then a flush before any START");
        pulse_core_reset(4);
        commands_taken = 0;
        run_flush(RECEIVE_ANY, 0);
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        integer seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $display("[cycle 0] %s: start", test_name);
        power_up();

        if (test_name == "workload") begin
            test_workload();
        end else if (test_name == "edges") begin
            test_edges();
        end else if (test_name == "burst") begin
            test_burst();
        end else if (test_name == "angles") begin
            test_angles();
        end else if (test_name == "crop_error") begin
            test_crop_error();
        end else if (test_name == "two_pass") begin
            test_two_pass();
        end else if (test_name == "stalls") begin
            test_stalls();
        end else if (test_name == "regs") begin
            test_regs();
        end else if (test_name == "reset_core") begin
            test_reset_core();
        end else if (test_name == "reset_reg") begin
            test_reset_reg();
        end else if (test_name == "reset_both") begin
            test_reset_both();
        end else if (test_name == "flush") begin
            test_flush();
        end else begin
            fail($sformatf("unknown test %s", test_name));
        end

        // let late beats show
        repeat (200) @(posedge clk_core);
        finish_bench();
    end

endmodule
