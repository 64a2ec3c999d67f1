// Backprojection lane

module wfbp_lane #(
    parameter NORM_LATENCY = 16,
    parameter DRAIN_PAIRS  = 16
) (
    input  wire         clk,
    input  wire         rst,

    // stream beat
    input  wire         beat_valid,
    input  wire [1:0]   beat_kind,
    /* verilator lint_off UNUSEDSIGNAL */
    // The view marks and the high group bits are the distributor's.
    input  wire [15:0]  beat_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [255:0] beat_data,
    input  wire         beat_enable,
    input  wire [7:0]   beat_byte,

    // normalizer
    output wire         norm_valid,
    output wire [26:0]  norm_numerator,
    output wire [10:0]  norm_denominator,
    input  wire         norm_result_valid,
    input  wire [16:0]  norm_result,

    // voxel accumulator
    output wire         result_valid,
    output wire [16:0]  result_value,
    output wire         result_first,
    output wire         result_xmajor,
    output wire         result_add,
    output wire         result_drain,
    output wire         result_last_view,
    input  wire [1:0]   drain_release,
    output reg  [4:0]   lane_number,

    // status
    output wire         slot_free,
    output reg          lane_idle
);

    localparam CREDIT_WIDTH = $clog2(DRAIN_PAIRS + 1);
    localparam QUEUE_DEPTH  = 8;
    localparam COUNT_WIDTH  = $clog2(QUEUE_DEPTH + 1);

    // beat kinds
    wire header_beat  = beat_valid & (beat_kind == 2'd1);
    wire lane_beat    = beat_valid & (beat_kind == 2'd2);
    wire command_beat = beat_valid & (beat_kind == 2'd3);
    wire sample_beat  = beat_valid & (beat_kind == 2'd0) & beat_enable;

    wire view_end_command = command_beat & (beat_tag[1:0] == 2'd0);
    wire flush_command    = command_beat & (beat_tag[1:0] == 2'd1);

    // view slots
    reg  [1:0] slot_busy;
    reg  [1:0] slot_loaded;
    reg  [1:0] slot_running;
    reg  [1:0] slot_first;
    reg  [1:0] slot_last;
    reg  [1:0] slot_xmajor;
    reg  [7:0] crop_even [0:1];
    reg  [7:0] crop_odd  [0:1];
    reg        load_slot;
    reg        run_slot;
    reg        flush_pending;
    reg        walk_tag;
    reg        held;
    reg  [7:0] view_flags;

    wire       claim_slot = ~load_slot;
    wire       new_tag    = ~walk_tag;
    wire       setup_done;
    reg        setup_slot;
    wire       walk_free;
    reg        issued_free;
    reg        issued_slot;

    assign slot_free = ~slot_busy[0] | ~slot_busy[1];

    // start a loaded view first, a flush only when none waits
    wire view_ready  = slot_loaded[run_slot] & ~slot_running[run_slot];
    wire view_start  = walk_free & view_ready;
    wire flush_start = walk_free & ~view_ready & flush_pending;
    wire walk_start  = view_start | flush_start;

    wire start_xmajor   = flush_start | slot_xmajor[run_slot];
    wire start_add      = view_start & ~slot_first[run_slot];
    wire start_drain    = flush_start | (slot_first[run_slot] & held);
    wire start_last     = view_start & slot_last[run_slot];
    wire start_clears   = flush_start | slot_first[run_slot];

    always @(posedge clk) begin
        if (rst) begin
            slot_busy     <= 2'b00;
            slot_loaded   <= 2'b00;
            slot_running  <= 2'b00;
            load_slot     <= 1'b1;
            run_slot      <= 1'b0;
            flush_pending <= 1'b0;
            walk_tag      <= 1'b0;
            view_flags    <= 8'd0;
        end else begin
            // claim the free slot
            if (header_beat) begin
                slot_busy[claim_slot] <= 1'b1;
                load_slot             <= claim_slot;
            end

            if (setup_done) begin
                slot_loaded[setup_slot] <= 1'b1;
            end

            if (view_start) begin
                slot_running[run_slot] <= 1'b1;
                run_slot               <= ~run_slot;
            end

            // free the slot after its last read
            if (issued_free) begin
                slot_busy[issued_slot]    <= 1'b0;
                slot_loaded[issued_slot]  <= 1'b0;
                slot_running[issued_slot] <= 1'b0;
            end

            if (flush_command) begin
                flush_pending <= 1'b1;
            end else if (flush_start) begin
                flush_pending <= 1'b0;
            end

            // record the walk's flags under its tag
            if (walk_start) begin
                walk_tag <= new_tag;
                if (new_tag) begin
                    view_flags[7:4] <= {start_last, start_drain, start_add, start_xmajor};
                end else begin
                    view_flags[3:0] <= {start_last, start_drain, start_add, start_xmajor};
                end
            end
        end
    end

    // header flags and lane data
    always @(posedge clk) begin
        if (header_beat) begin
            slot_first[claim_slot]  <= beat_data[224];
            slot_last[claim_slot]   <= beat_data[225];
            slot_xmajor[claim_slot] <= beat_data[226];
        end

        if (lane_beat && beat_tag[1:0] == 2'd0) begin
            crop_even[load_slot] <= beat_byte;
        end

        if (lane_beat && beat_tag[1:0] == 2'd1) begin
            crop_odd[load_slot] <= beat_byte;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lane_number <= 5'd0;
        end else if (lane_beat && beat_tag[1:0] == 2'd2) begin
            lane_number <= beat_byte[4:0];
        end
    end

    // result held
    wire result_walk_end;

    always @(posedge clk) begin
        if (rst) begin
            held <= 1'b0;
        end else if (walk_start && start_clears) begin
            held <= 1'b0;
        end else if (result_valid && result_walk_end && result_last_view) begin
            held <= 1'b1;
        end
    end

    // ray generation
    wire        rays_busy;
    wire        voxel_valid;
    wire        voxel_ready;
    wire [3:0]  voxel_rays;
    wire [35:0] voxel_weights;
    wire [11:0] voxel_rows;
    wire [31:0] voxel_row_fractions;
    wire [11:0] voxel_channels;
    wire [15:0] voxel_channel_fractions;
    wire        voxel_slot;
    wire        voxel_flush;
    wire        voxel_tag;
    wire        voxel_first;
    wire        voxel_last;
    wire        voxel_pair_first;

    // hold the loading slot while its tile base is set up
    always @(posedge clk) begin
        if (view_end_command) begin
            setup_slot <= load_slot;
        end
    end

    wfbp_lane_rays u_rays (
        .clk                     (clk),
        .rst                     (rst),
        .header_load             (header_beat),
        .header_slot             (claim_slot),
        .header_data             (beat_data),
        .crops                   ({crop_odd[1], crop_even[1], crop_odd[0], crop_even[0]}),
        .setup_start             (view_end_command),
        .setup_slot              (setup_slot),
        .lane_number             (lane_number),
        .setup_done              (setup_done),
        .start                   (walk_start),
        .start_slot              (run_slot),
        .start_flush             (flush_start),
        .start_xmajor            (start_xmajor),
        .start_tag               (new_tag),
        .walk_free               (walk_free),
        .busy                    (rays_busy),
        .voxel_valid             (voxel_valid),
        .voxel_ready             (voxel_ready),
        .voxel_rays              (voxel_rays),
        .voxel_weights           (voxel_weights),
        .voxel_rows              (voxel_rows),
        .voxel_row_fractions     (voxel_row_fractions),
        .voxel_channels          (voxel_channels),
        .voxel_channel_fractions (voxel_channel_fractions),
        .voxel_slot              (voxel_slot),
        .voxel_flush             (voxel_flush),
        .voxel_tag               (voxel_tag),
        .voxel_first             (voxel_first),
        .voxel_last              (voxel_last),
        .voxel_pair_first        (voxel_pair_first)
    );

    // write queues, one per word parity, since both rows of a neighborhood are read together
    wire [COUNT_WIDTH-1:0] even_queue_count;
    wire [COUNT_WIDTH-1:0] odd_queue_count;
    wire [3:0]             bank_read;
    wire                   even_write;
    wire                   odd_write;
    wire [135:0]           even_entry;
    wire [135:0]           odd_entry;

    // window group j = g - g0 of the beat's half-turn
    wire [2:0] sample_crop    = beat_tag[11] ? crop_odd[load_slot][2:0] : crop_even[load_slot][2:0];
    wire [2:0] sample_group   = beat_tag[2:0] - sample_crop;
    wire [7:0] sample_address = {load_slot, beat_tag[12:11], beat_tag[10:9], sample_group};

    wfbp_lane_write_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (136)
    ) u_even_queue (
        .clk         (clk),
        .rst         (rst),
        .push        (sample_beat),
        .push_entry  ({sample_address, beat_data[191:128], beat_data[63:0]}),
        .bank_read   (bank_read[0]),
        .write       (even_write),
        .write_entry (even_entry),
        .count       (even_queue_count)
    );

    wfbp_lane_write_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (136)
    ) u_odd_queue (
        .clk         (clk),
        .rst         (rst),
        .push        (sample_beat),
        .push_entry  ({sample_address, beat_data[255:192], beat_data[127:64]}),
        .bank_read   (bank_read[1]),
        .write       (odd_write),
        .write_entry (odd_entry),
        .count       (odd_queue_count)
    );

    wire [3:0] bank_write = {odd_write, even_write, odd_write, even_write};
    wire       queues_empty = (even_queue_count == {COUNT_WIDTH{1'b0}}) & (odd_queue_count == {COUNT_WIDTH{1'b0}});

    // A queue with one free entry takes the beat of this cycle, so a read at its banks must be the last.
    wire [1:0] queue_tight;

    assign queue_tight[0] = (even_queue_count == QUEUE_DEPTH) | ((even_queue_count == QUEUE_DEPTH - 1) & bank_read[0]);
    assign queue_tight[1] = (odd_queue_count == QUEUE_DEPTH) | ((odd_queue_count == QUEUE_DEPTH - 1) & bank_read[1]);

    // issue stage
    reg         issue_valid;
    reg  [3:0]  issue_rays;
    reg         issue_started;
    reg         issue_norm;
    reg  [35:0] issue_weights;
    reg  [11:0] issue_rows;
    reg  [31:0] issue_row_fractions;
    reg  [11:0] issue_channels;
    reg  [15:0] issue_channel_fractions;
    reg         issue_slot;
    reg         issue_flush;
    reg         issue_tag;
    reg         issue_first;
    reg         issue_last;
    reg         issue_pair_first;
    reg  [CREDIT_WIDTH-1:0] drain_credits;

    // take the lowest remaining half-turn
    wire [1:0] issue_turn      = issue_rays[0] ? 2'd0 : issue_rays[1] ? 2'd1 : issue_rays[2] ? 2'd2 : 2'd3;
    wire [3:0] issue_rays_left = issue_rays & (issue_rays - 4'd1);
    wire       issue_single    = issue_rays_left == 4'd0;
    wire       issue_read      = issue_rays != 4'd0;
    wire       issue_drain     = issue_tag ? view_flags[6] : view_flags[2];

    // holds
    wire queue_hold  = issue_read & (|queue_tight);
    wire start_hold  = issue_first & ~issue_started & ~queues_empty;
    wire credit_hold = issue_pair_first & ~issue_started & issue_drain & (drain_credits == {CREDIT_WIDTH{1'b0}});

    wire issue_fire = issue_valid & ~queue_hold & ~start_hold & ~credit_hold;
    wire issue_done = issue_fire & issue_single;

    assign voxel_ready = ~issue_valid | issue_done;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid   <= 1'b0;
            issue_rays    <= 4'd0;
            issue_started <= 1'b0;
        end else if (voxel_ready) begin
            issue_valid   <= voxel_valid;
            issue_rays    <= voxel_rays;
            issue_started <= 1'b0;
        end else if (issue_fire) begin
            issue_rays    <= issue_rays_left;
            issue_started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (voxel_ready) begin
            issue_norm              <= (voxel_rays & (voxel_rays - 4'd1)) != 4'd0;
            issue_weights           <= voxel_weights;
            issue_rows              <= voxel_rows;
            issue_row_fractions     <= voxel_row_fractions;
            issue_channels          <= voxel_channels;
            issue_channel_fractions <= voxel_channel_fractions;
            issue_slot              <= voxel_slot;
            issue_flush             <= voxel_flush;
            issue_tag               <= voxel_tag;
            issue_first             <= voxel_first;
            issue_last              <= voxel_last;
            issue_pair_first        <= voxel_pair_first;
        end
    end

    // take a drain credit at the pair's first voxel
    wire credit_take = issue_fire & ~issue_started & issue_pair_first & issue_drain;

    always @(posedge clk) begin
        if (rst) begin
            drain_credits <= DRAIN_PAIRS[CREDIT_WIDTH-1:0];
        end else begin
            drain_credits <= drain_credits - {{(CREDIT_WIDTH-1){1'b0}}, credit_take} + {{(CREDIT_WIDTH-2){1'b0}}, drain_release};
        end
    end

    // issued ray, at the bank pins
    reg         issued_read;
    reg         issued_done;
    reg         issued_first;
    reg         issued_norm;
    reg         issued_tag;
    reg  [1:0]  issued_turn;
    reg  [2:0]  issued_row;
    reg  [5:0]  issued_channel;
    reg  [7:0]  issued_channel_fraction;
    reg  [7:0]  issued_row_fraction;
    reg  [8:0]  issued_weight;

    always @(posedge clk) begin
        if (rst) begin
            issued_read <= 1'b0;
            issued_done <= 1'b0;
            issued_free <= 1'b0;
        end else begin
            issued_read <= issue_fire & issue_read;
            issued_done <= issue_done;
            issued_free <= issue_done & issue_last & ~issue_flush;
        end
    end

    always @(posedge clk) begin
        if (issue_fire) begin
            issued_first            <= ~issue_started;
            issued_norm             <= issue_norm;
            issued_tag              <= issue_tag;
            issued_slot             <= issue_slot;
            issued_turn             <= issue_turn;
            issued_row              <= issue_rows[3*issue_turn +: 3];
            issued_channel          <= issue_channels[6*issue_turn[0] +: 6];
            issued_channel_fraction <= issue_channel_fractions[8*issue_turn[0] +: 8];
            issued_row_fraction     <= issue_row_fractions[8*issue_turn +: 8];
            issued_weight           <= issue_weights[9*issue_turn +: 9];
        end
    end

    // banks of the neighborhood: rows iq and iq + 1, channels w and w + 1
    wire       straddle       = issued_channel[1:0] == 2'b11;
    wire       even_word_used = straddle | ~issued_channel[2];
    wire       odd_word_used  = straddle | issued_channel[2];
    wire [1:0] even_row_pair   = issued_row[2:1] + {1'b0, issued_row[0]};
    wire [1:0] odd_row_pair    = issued_row[2:1];
    wire [2:0] even_word_group = issued_channel[5:3] + {2'b00, issued_channel[2:0] == 3'd7};
    wire [2:0] odd_word_group  = issued_channel[5:3];
    wire [2:0] read_prefix     = {issued_slot, issued_turn};

    assign bank_read = {4{issued_read}} & {odd_word_used, even_word_used, odd_word_used, even_word_used};

    wire [7:0] read_address0 = {read_prefix, even_row_pair, even_word_group};
    wire [7:0] read_address1 = {read_prefix, even_row_pair, odd_word_group};
    wire [7:0] read_address2 = {read_prefix, odd_row_pair, even_word_group};
    wire [7:0] read_address3 = {read_prefix, odd_row_pair, odd_word_group};

    // window banks
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    wire [63:0] bank_data2;
    wire [63:0] bank_data3;

    wfbp_sram_256x64 u_window_bank0 (
        .clk   (clk),
        .ce    (bank_read[0] | bank_write[0]),
        .we    (bank_write[0]),
        .addr  (bank_read[0] ? read_address0 : even_entry[135:128]),
        .wdata (even_entry[63:0]),
        .rdata (bank_data0)
    );

    wfbp_sram_256x64 u_window_bank1 (
        .clk   (clk),
        .ce    (bank_read[1] | bank_write[1]),
        .we    (bank_write[1]),
        .addr  (bank_read[1] ? read_address1 : odd_entry[135:128]),
        .wdata (odd_entry[63:0]),
        .rdata (bank_data1)
    );

    wfbp_sram_256x64 u_window_bank2 (
        .clk   (clk),
        .ce    (bank_read[2] | bank_write[2]),
        .we    (bank_write[2]),
        .addr  (bank_read[2] ? read_address2 : even_entry[135:128]),
        .wdata (even_entry[127:64]),
        .rdata (bank_data2)
    );

    wfbp_sram_256x64 u_window_bank3 (
        .clk   (clk),
        .ce    (bank_read[3] | bank_write[3]),
        .we    (bank_write[3]),
        .addr  (bank_read[3] ? read_address3 : odd_entry[135:128]),
        .wdata (odd_entry[127:64]),
        .rdata (bank_data3)
    );

    // ray during the bank access
    reg  [4:0]  read_flags;
    reg  [3:0]  read_banks;
    reg         read_row_odd;
    reg  [2:0]  read_channel;
    reg  [7:0]  read_channel_fraction;
    reg  [7:0]  read_row_fraction;
    reg  [8:0]  read_weight;

    // ray with its captured words
    reg  [4:0]   captured_flags;
    reg          captured_row_odd;
    reg  [2:0]   captured_channel;
    reg  [7:0]   captured_channel_fraction;
    reg  [7:0]   captured_row_fraction;
    reg  [8:0]   captured_weight;
    reg  [255:0] captured_words;

    always @(posedge clk) begin
        if (rst) begin
            read_flags     <= 5'd0;
            read_banks     <= 4'd0;
            captured_flags <= 5'd0;
        end else begin
            read_flags     <= {issued_tag, issued_norm, issued_first, issued_done, issued_read};
            read_banks     <= bank_read;
            captured_flags <= read_flags;
        end
    end

    always @(posedge clk) begin
        read_row_odd              <= issued_row[0];
        read_channel              <= issued_channel[2:0];
        read_channel_fraction     <= issued_channel_fraction;
        read_row_fraction         <= issued_row_fraction;
        read_weight               <= issued_weight;
        captured_row_odd          <= read_row_odd;
        captured_channel          <= read_channel;
        captured_channel_fraction <= read_channel_fraction;
        captured_row_fraction     <= read_row_fraction;
        captured_weight           <= read_weight;
    end

    // capture read data at the bank pins, only after a read
    always @(posedge clk) begin
        if (read_banks[0]) begin
            captured_words[63:0] <= bank_data0;
        end

        if (read_banks[1]) begin
            captured_words[127:64] <= bank_data1;
        end

        if (read_banks[2]) begin
            captured_words[191:128] <= bank_data2;
        end

        if (read_banks[3]) begin
            captured_words[255:192] <= bank_data3;
        end
    end

    // interpolation
    wire [4:0]  sample_flags;
    wire [8:0]  sample_weight;
    wire [15:0] sample_value;
    wire        interp_busy;

    wfbp_lane_interp u_interp (
        .clk                 (clk),
        .rst                 (rst),
        .in_flags            (captured_flags),
        .in_weight           (captured_weight),
        .in_words            (captured_words),
        .in_row_odd          (captured_row_odd),
        .in_channel          (captured_channel),
        .in_channel_fraction (captured_channel_fraction),
        .in_row_fraction     (captured_row_fraction),
        .out_flags           (sample_flags),
        .out_weight          (sample_weight),
        .out_sample          (sample_value),
        .busy                (interp_busy)
    );

    // weighting, sums and results
    wire weight_busy;

    wfbp_lane_weight #(
        .NORM_LATENCY (NORM_LATENCY)
    ) u_weight (
        .clk               (clk),
        .rst               (rst),
        .in_flags          (sample_flags),
        .in_weight         (sample_weight),
        .in_sample         (sample_value),
        .view_flags        (view_flags),
        .norm_valid        (norm_valid),
        .norm_numerator    (norm_numerator),
        .norm_denominator  (norm_denominator),
        .norm_result_valid (norm_result_valid),
        .norm_result       (norm_result),
        .result_valid      (result_valid),
        .result_value      (result_value),
        .result_first      (result_first),
        .result_xmajor     (result_xmajor),
        .result_add        (result_add),
        .result_drain      (result_drain),
        .result_last_view  (result_last_view),
        .result_walk_end   (result_walk_end),
        .busy              (weight_busy)
    );

    // idle when no slot is claimed and nothing is in flight
    wire pipeline_busy = rays_busy | issue_valid | issued_read | issued_done | (|read_flags[1:0]) | (|captured_flags[1:0])
                       | interp_busy | weight_busy;

    always @(posedge clk) begin
        if (rst) begin
            lane_idle <= 1'b1;
        end else begin
            lane_idle <= ~(|slot_busy) & ~flush_pending & ~pipeline_busy;
        end
    end

endmodule
