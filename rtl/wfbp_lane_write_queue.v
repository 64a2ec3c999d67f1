// Window bank write queue

module wfbp_lane_write_queue #(
    parameter DEPTH = 8,
    parameter WIDTH = 136
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       push,
    input  wire [WIDTH-1:0]           push_entry,
    input  wire                       bank_read,
    output wire                       write,
    output wire [WIDTH-1:0]           write_entry,
    output reg  [$clog2(DEPTH+1)-1:0] count
);

    // DEPTH must be a power of two, so the pointers wrap by themselves.
    localparam POINTER_WIDTH = $clog2(DEPTH);
    localparam COUNT_WIDTH   = $clog2(DEPTH + 1);

    reg [WIDTH-1:0]         entries [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] head;
    reg [POINTER_WIDTH-1:0] tail;

    // write whenever the read leaves the banks free
    assign write       = (count != {COUNT_WIDTH{1'b0}}) & ~bank_read;
    assign write_entry = entries[head];

    always @(posedge clk) begin
        if (push) begin
            entries[tail] <= push_entry;
        end
    end

    // track pointers and occupancy
    always @(posedge clk) begin
        if (rst) begin
            head  <= {POINTER_WIDTH{1'b0}};
            tail  <= {POINTER_WIDTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            head  <= head + {{(POINTER_WIDTH-1){1'b0}}, write};
            tail  <= tail + {{(POINTER_WIDTH-1){1'b0}}, push};
            count <= count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, write};
        end
    end

endmodule
