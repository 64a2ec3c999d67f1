// Collector skid buffer

module wfbp_collector_buffer #(
    parameter WIDTH = 135
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_pop,
    output wire [WIDTH-1:0] out_data
);

    reg [1:0]       count;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] tail;

    wire       push       = in_valid & in_ready;
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, out_pop};

    always @(posedge clk) begin
        if (rst) begin
            count    <= 2'd0;
            in_ready <= 1'b0;
            head     <= {WIDTH{1'b0}};
            tail     <= {WIDTH{1'b0}};
        end else begin
            count    <= count_next;
            in_ready <= ~count_next[1];

            // the head takes the tail, or the new beat when it would be first
            if (out_pop) begin
                head <= count[1] ? tail : in_data;
            end else if (push & (count == 2'd0)) begin
                head <= in_data;
            end

            if (push & (count_next == 2'd2)) begin
                tail <= in_data;
            end
        end
    end

    assign out_valid = (count != 2'd0);
    assign out_data  = head;

endmodule
