module hop_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]    storage [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_ptr;
    reg [DEPTH_LOG2:0] read_ptr;

    assign empty = (write_ptr == read_ptr);
    assign head = storage[read_ptr[DEPTH_LOG2-1:0]];

    // pointers
    wire pointer_clk;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (push | pop | clear),
        .test_enable (scan_en),
        .gclk        (pointer_clk)
    );

    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
            read_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (clear) begin
            write_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
            read_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;
            if (pop)
                read_ptr <= read_ptr + 1'b1;
        end
    end

    // entries
    wire push_clk;

    clock_gate u_push_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gclk        (push_clk)
    );

    always @(posedge push_clk)
        storage[write_ptr[DEPTH_LOG2-1:0]] <= push_data;

endmodule
