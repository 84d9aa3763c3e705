module chan_mac_lane (
    input  wire        operand_clk,
    input  wire        product_clk,
    input  wire        accumulate_clk,
    input  wire [15:0] sample,
    input  wire [15:0] coef,
    input  wire        restart,
    output wire [15:0] result
);

    // multiplier, first stage: products with the low and high coefficient bytes
    wire signed [15:0] sample_value = sample;
    wire signed [8:0]  coef_low = {1'b0, coef[7:0]};
    wire signed [7:0]  coef_high = coef[15:8];

    reg signed [23:0] partial_low;
    reg signed [23:0] partial_high;

    always @(posedge operand_clk) begin
        partial_low <= sample_value * coef_low;
        partial_high <= sample_value * coef_high;
    end

    // multiplier, second stage
    wire signed [31:0] high_shifted = {partial_high, 8'd0};
    wire signed [31:0] low_extended = {{8{partial_low[23]}}, partial_low};

    // each stage has its own gated clock, so a bubble of the read stream holds
    // the accumulator instead of adding zero
    reg signed [31:0] product;
    reg               clear;

    always @(posedge product_clk) begin
        product <= high_shifted + low_extended;
        clear <= restart;
    end

    // accumulation loop
    reg signed [39:0] accumulator;

    wire signed [39:0] addend = clear ? 40'sd0 : accumulator;
    wire signed [39:0] product_extended = {{8{product[31]}}, product};

    always @(posedge accumulate_clk) begin
        accumulator <= addend + product_extended;
    end

    // sat16(accumulator >>> 13)
    wire in_range = (accumulator[39:28] == {12{accumulator[28]}});

    assign result = in_range ? accumulator[28:13] : {accumulator[39], {15{~accumulator[39]}}};

endmodule
