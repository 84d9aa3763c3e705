module shift_mac (
    input  wire        clk,
    input  wire [16:0] operand,
    input  wire [15:0] coef,
    input  wire        first,
    output wire [16:0] scaled
);

    // partial products of the coefficient's high and low bytes
    wire signed [16:0] operand_signed = operand;
    wire signed [7:0]  coef_high = coef[15:8];
    wire signed [8:0]  coef_low = {1'b0, coef[7:0]};

    reg [23:0] product_high;
    reg [24:0] product_low;
    reg        restart;

    always @(posedge clk) begin
        product_high <= operand_signed * coef_high;
        product_low <= operand_signed * coef_low;
        restart <= first;
    end

    // combine and accumulate
    // the sum stays within 32 bits, so the partial terms are added modulo 2^32
    wire [31:0] high_term = {product_high, 8'd0};
    wire [31:0] low_term = {{7{product_low[24]}}, product_low};
    reg  [31:0] sum;
    wire [31:0] base = restart ? 32'd0 : sum;

    always @(posedge clk) begin
        sum <= base + high_term + low_term;
    end

    assign scaled = sum[31:15];

endmodule
