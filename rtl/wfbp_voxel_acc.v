// Voxel accumulator

module wfbp_voxel_acc (
    input  wire         clk,
    input  wire         rst,
    input  wire         result_valid,
    input  wire [16:0]  result_value,
    input  wire         result_first,
    input  wire         result_xmajor,
    input  wire         result_add,
    input  wire         result_drain,
    output reg  [1:0]   drain_release,
    input  wire [4:0]   lane_number,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [127:0] res_data,
    output wire [4:0]   res_tid,
    output wire         res_first,
    output wire         res_last,
    output wire         acc_idle
);

    // The pointers wrap on their own at 16 pairs, the lane's credit count.
    localparam DRAIN_PAIRS = 16;
    localparam DRAIN_SLOTS = DRAIN_PAIRS / 2;

    // register the lane's result
    reg        input_valid;
    reg [16:0] input_value;
    reg        input_first;
    reg        input_xmajor;
    reg        input_add;
    reg        input_drain;

    always @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= result_valid;
        end
    end

    always @(posedge clk) begin
        input_value  <= result_value;
        input_first  <= result_first;
        input_xmajor <= result_xmajor;
        input_add    <= result_add;
        input_drain  <= result_drain;
    end

    // The walk moves with the result into the voxel stage, so it always names the voxel held there.
    wire [3:0] pair_column;
    wire [4:0] row;
    wire       second;

    /* verilator lint_off PINCONNECTEMPTY */
    wfbp_walk u_walk (
        .clk               (clk),
        .rst               (rst),
        .restart           (input_valid & input_first),
        .restart_xmajor    (input_xmajor),
        .step              (input_valid & ~input_first),
        .xmajor            (),
        .pair_column       (pair_column),
        .row               (row),
        .second            (second),
        .pair_last_in_line (),
        .last              ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // voxel stage
    reg        voxel_valid;
    reg [16:0] voxel_value;
    reg        voxel_add;
    reg        voxel_drain;

    always @(posedge clk) begin
        if (rst) begin
            voxel_valid <= 1'b0;
        end else begin
            voxel_valid <= input_valid;
        end
    end

    always @(posedge clk) begin
        voxel_value <= input_value;
        voxel_add   <= input_add;
        voxel_drain <= input_drain;
    end

    wire       voxel_bank    = pair_column[0] ^ row[0];
    wire [7:0] voxel_address = {row, pair_column[3:1]};
    wire       read_request  = voxel_valid & ~second & (voxel_add | voxel_drain);
    wire       pair_complete = voxel_valid & second;

    // keep the pair's first value
    reg [16:0] low_value;

    always @(posedge clk) begin
        if (voxel_valid & ~second) begin
            low_value <= voxel_value;
        end
    end

    // carry the complete pair to the adder
    reg        pair_valid;
    reg [33:0] pair_values;
    reg        pair_add;
    reg        pair_bank;
    reg [7:0]  pair_address;
    reg        sum_valid;
    reg [33:0] sum_values;
    reg        sum_add;
    reg        sum_bank;
    reg [7:0]  sum_address;

    always @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            sum_valid  <= 1'b0;
        end else begin
            pair_valid <= pair_complete;
            sum_valid  <= pair_valid;
        end
    end

    always @(posedge clk) begin
        pair_values  <= {voxel_value, low_value};
        pair_add     <= voxel_add;
        pair_bank    <= voxel_bank;
        pair_address <= voxel_address;
        sum_values   <= pair_values;
        sum_add      <= pair_add;
        sum_bank     <= pair_bank;
        sum_address  <= pair_address;
    end

    // track reads until their data arrive
    reg read_pending;
    reg read_bank;
    reg read_drain;
    reg data_pending;
    reg data_bank;
    reg data_drain;
    reg push_pending;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            data_pending <= 1'b0;
            push_pending <= 1'b0;
        end else begin
            read_pending <= read_request;
            data_pending <= read_pending;
            push_pending <= data_pending & data_drain;
        end
    end

    always @(posedge clk) begin
        read_bank  <= voxel_bank;
        read_drain <= voxel_drain;
        data_bank  <= read_bank;
        data_drain <= read_drain;
    end

    // capture the old word in the cycle after the read
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    reg  [63:0] old_word;

    always @(posedge clk) begin
        if (data_pending) begin
            old_word <= data_bank ? bank_data1 : bank_data0;
        end
    end

    // add the pair
    wire [31:0] low_base  = sum_add ? old_word[31:0] : 32'd0;
    wire [31:0] high_base = sum_add ? old_word[63:32] : 32'd0;
    wire [31:0] low_sum   = low_base + {{15{sum_values[16]}}, sum_values[16:0]};
    wire [31:0] high_sum  = high_base + {{15{sum_values[33]}}, sum_values[33:17]};

    // A pair's read reaches its bank one cycle after its first voxel is in the voxel stage, and its
    // write three cycles after its second. The next pair of the same bank starts at least two voxels
    // later, so its read always follows this write; reads and writes of one bank never meet.
    reg [1:0]  bank_enable;
    reg [1:0]  bank_write;
    reg [7:0]  bank_address0;
    reg [7:0]  bank_address1;
    reg [63:0] write_data;

    wire write_bank0 = sum_valid & ~sum_bank;
    wire write_bank1 = sum_valid & sum_bank;
    wire read_bank0  = read_request & ~voxel_bank;
    wire read_bank1  = read_request & voxel_bank;

    always @(posedge clk) begin
        if (rst) begin
            bank_enable <= 2'b00;
            bank_write  <= 2'b00;
        end else begin
            bank_enable <= {write_bank1 | read_bank1, write_bank0 | read_bank0};
            bank_write  <= {write_bank1, write_bank0};
        end
    end

    always @(posedge clk) begin
        bank_address0 <= write_bank0 ? sum_address : voxel_address;
        bank_address1 <= write_bank1 ? sum_address : voxel_address;
        write_data    <= {high_sum, low_sum};
    end

    // voxel banks
    wfbp_sram_256x64 u_sum_bank0 (
        .clk   (clk),
        .ce    (bank_enable[0]),
        .we    (bank_write[0]),
        .addr  (bank_address0),
        .wdata (write_data),
        .rdata (bank_data0)
    );

    wfbp_sram_256x64 u_sum_bank1 (
        .clk   (clk),
        .ce    (bank_enable[1]),
        .we    (bank_write[1]),
        .addr  (bank_address1),
        .wdata (write_data),
        .rdata (bank_data1)
    );

    // drain buffer in two halves, so a beat reads one slot of each
    reg [63:0] drain_even [0:DRAIN_SLOTS-1];
    reg [63:0] drain_odd [0:DRAIN_SLOTS-1];
    reg [3:0]  write_entry;
    reg [2:0]  read_slot;
    reg [4:0]  drain_count;
    reg [7:0]  beat_count;

    wire drain_pop = res_valid & res_ready;

    always @(posedge clk) begin
        if (push_pending & ~write_entry[0]) begin
            drain_even[write_entry[3:1]] <= old_word;
        end
        if (push_pending & write_entry[0]) begin
            drain_odd[write_entry[3:1]] <= old_word;
        end
    end

    // advance the pointers
    always @(posedge clk) begin
        if (rst) begin
            write_entry <= 4'd0;
            read_slot   <= 3'd0;
            drain_count <= 5'd0;
            beat_count  <= 8'd0;
        end else begin
            if (push_pending) begin
                write_entry <= write_entry + 4'd1;
            end
            if (drain_pop) begin
                read_slot  <= read_slot + 3'd1;
                beat_count <= beat_count + 8'd1;
            end
            drain_count <= drain_count + {4'd0, push_pending} - {3'd0, drain_pop, 1'b0};
        end
    end

    // return credits one cycle after the beat leaves
    always @(posedge clk) begin
        if (rst) begin
            drain_release <= 2'd0;
        end else begin
            drain_release <= {drain_pop, 1'b0};
        end
    end

    // result beat
    assign res_valid = drain_count >= 5'd2;
    assign res_data  = {drain_odd[read_slot], drain_even[read_slot]};
    assign res_tid   = lane_number;
    assign res_first = beat_count == 8'd0;
    assign res_last  = beat_count == 8'd255;

    // idle when nothing is in flight
    wire pipeline_busy = input_valid | voxel_valid | pair_valid | sum_valid;
    wire memory_busy   = (|bank_enable) | read_pending | data_pending | push_pending;

    assign acc_idle = ~pipeline_busy & ~memory_busy & (drain_count == 5'd0) & (drain_release == 2'd0);

endmodule
