module sync_2ff #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= RESET_VALUE;
            second <= RESET_VALUE;
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
