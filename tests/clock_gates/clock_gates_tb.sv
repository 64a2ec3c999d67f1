// Clock gate monitor

`timescale 1ns/1ps

module wfbp_clock_gates_tb;

    // One lane gate and one normalizer gate per partition at LANES = 1
    localparam integer PARTITIONS = 8;
    localparam integer LANES      = 1;
    localparam integer GATES      = PARTITIONS * (LANES + 1);

    localparam [11:0] CONTROL_ADDRESS = 12'h004;
    localparam [11:0] STATUS_ADDRESS  = 12'h008;

    // The core reset reaches the partitions' gates on the third edge
    localparam integer RESET_EDGES = 4;

    localparam integer ERRORS_SHOWN = 12;

    wfbp_tb bench ();

    // gate enables: lane gate of partition p at bit 2p, normalizer gate at bit 2p + 1
    wire [GATES-1:0] enable = {
        bench.dut.u_part7.u_norm_clock_gate.enable, bench.dut.u_part7.lane[0].u_clock_gate.enable,
        bench.dut.u_part6.u_norm_clock_gate.enable, bench.dut.u_part6.lane[0].u_clock_gate.enable,
        bench.dut.u_part5.u_norm_clock_gate.enable, bench.dut.u_part5.lane[0].u_clock_gate.enable,
        bench.dut.u_part4.u_norm_clock_gate.enable, bench.dut.u_part4.lane[0].u_clock_gate.enable,
        bench.dut.u_part3.u_norm_clock_gate.enable, bench.dut.u_part3.lane[0].u_clock_gate.enable,
        bench.dut.u_part2.u_norm_clock_gate.enable, bench.dut.u_part2.lane[0].u_clock_gate.enable,
        bench.dut.u_part1.u_norm_clock_gate.enable, bench.dut.u_part1.lane[0].u_clock_gate.enable,
        bench.dut.u_part0.u_norm_clock_gate.enable, bench.dut.u_part0.lane[0].u_clock_gate.enable
    };

    // results in flight in each lane's voxel accumulator, at bit 2p
    function automatic reg holds_result(input reg input_valid, input reg voxel_valid, input reg pair_valid,
                                        input reg sum_valid);
        holds_result = input_valid | voxel_valid | pair_valid | sum_valid;
    endfunction

    wire [PARTITIONS-1:0] accumulator_busy = {
        holds_result(bench.dut.u_part7.lane[0].u_voxel_acc.input_valid, bench.dut.u_part7.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part7.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part7.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part6.lane[0].u_voxel_acc.input_valid, bench.dut.u_part6.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part6.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part6.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part5.lane[0].u_voxel_acc.input_valid, bench.dut.u_part5.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part5.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part5.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part4.lane[0].u_voxel_acc.input_valid, bench.dut.u_part4.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part4.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part4.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part3.lane[0].u_voxel_acc.input_valid, bench.dut.u_part3.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part3.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part3.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part2.lane[0].u_voxel_acc.input_valid, bench.dut.u_part2.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part2.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part2.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part1.lane[0].u_voxel_acc.input_valid, bench.dut.u_part1.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part1.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part1.lane[0].u_voxel_acc.sum_valid),
        holds_result(bench.dut.u_part0.lane[0].u_voxel_acc.input_valid, bench.dut.u_part0.lane[0].u_voxel_acc.voxel_valid,
                     bench.dut.u_part0.lane[0].u_voxel_acc.pair_valid, bench.dut.u_part0.lane[0].u_voxel_acc.sum_valid)
    };

    function automatic string gate_name(input integer gate);
        if (gate % (LANES + 1) == LANES) begin
            gate_name = $sformatf("u_part%0d normalizer gate", gate / (LANES + 1));
        end else begin
            gate_name = $sformatf("u_part%0d lane %0d gate", gate / (LANES + 1), gate % (LANES + 1));
        end
    endfunction

    integer error_count = 0;
    integer closed_cycles [0:GATES-1];
    integer idle_windows = 0;
    integer idle_cycles = 0;
    integer reset_cycles = 0;

    task automatic fail(input string message);
        error_count = error_count + 1;
        if (error_count <= ERRORS_SHOWN) begin
            $display("GATES ERROR at %0t ns: %s", $time, message);
        end
    endtask

    initial begin
        integer gate;
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            closed_cycles[gate] = 0;
        end
        if ($bits(bench.dut.u_part0.chain_in_lanes) != 8 * LANES) begin
            fail($sformatf("the partition has %0d lanes, the monitor %0d", $bits(bench.dut.u_part0.chain_in_lanes) / 8, LANES));
        end
    end

    // Open an idle window at the second STATUS read in a row with BUSY and CMD_PENDING low and no command
    // written between them; a single read may precede a take whose BUSY has not yet crossed. Close it at a
    // START or FLUSH request and at a core reset.
    integer idle_reads = 0;
    reg     window_open = 1'b0;

    always @(negedge bench.clk_reg) begin
        if (!bench.rst_core_n) begin
            idle_reads  = 0;
            window_open = 1'b0;
        end else if (bench.reg_req && bench.reg_we && bench.reg_addr[11:2] == CONTROL_ADDRESS[11:2] &&
                     bench.reg_wdata[1:0] != 2'b00) begin
            idle_reads  = 0;
            window_open = 1'b0;
        end else if (bench.rst_reg_n && bench.reg_ack && bench.reg_req && !bench.reg_we &&
                     bench.reg_addr[11:2] == STATUS_ADDRESS[11:2]) begin
            if (bench.reg_rdata[1:0] == 2'b00) begin
                idle_reads = idle_reads + 1;
                if (idle_reads == 2) begin
                    window_open  = 1'b1;
                    idle_windows = idle_windows + 1;
                end
            end else begin
                idle_reads  = 0;
                window_open = 1'b0;
            end
        end
    end

    // check the gates against the windows and the reset
    integer core_reset_edges = 0;

    always @(posedge bench.clk_core) begin
        if (!bench.rst_core_n) begin
            core_reset_edges <= core_reset_edges + 1;
        end else begin
            core_reset_edges <= 0;
        end
    end

    always @(negedge bench.clk_core) begin : judge
        integer gate;
        integer partition;

        // every gate closed in an idle window
        if (window_open && bench.rst_core_n) begin
            idle_cycles = idle_cycles + 1;
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                if (enable[gate]) begin
                    fail($sformatf("%s open in an idle window", gate_name(gate)));
                end else begin
                    closed_cycles[gate] = closed_cycles[gate] + 1;
                end
            end
        end

        // every gate open in a core reset
        if (core_reset_edges >= RESET_EDGES) begin
            reset_cycles = reset_cycles + 1;
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                if (!enable[gate]) begin
                    fail($sformatf("%s closed during the core reset", gate_name(gate)));
                end
            end
        end

        // lane gate open while its voxel accumulator holds a result
        if (bench.rst_core_n) begin
            for (partition = 0; partition < PARTITIONS; partition = partition + 1) begin
                if (accumulator_busy[partition] && !enable[partition * (LANES + 1)]) begin
                    fail($sformatf("%s closed with a result in its voxel accumulator", gate_name(partition * (LANES + 1))));
                end
            end
        end
    end

    // Report the counts and the verdict after the bench's own
    final begin
        integer gate;
        string  counts;
        counts = "";
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (closed_cycles[gate] == 0) begin
                fail($sformatf("%s never seen closed in an idle window", gate_name(gate)));
            end
            counts = $sformatf("%s %0d", counts, closed_cycles[gate]);
        end
        $display("GATES %0d idle windows, %0d idle cycles, %0d reset cycles; closed cycles per gate:%s", idle_windows,
                 idle_cycles, reset_cycles, counts);
        if (error_count == 0) begin
            $display("GATES PASS");
        end else begin
            $display("GATES FAIL (%0d errors)", error_count);
        end
    end

endmodule
