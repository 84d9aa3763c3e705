module chan_butterfly (
    input  wire [4:1]  stage_clk,
    input  wire [31:0] a,
    input  wire [31:0] c,
    input  wire [3:0]  twiddle,
    output wire [31:0] sum,
    output wire [31:0] difference
);

    // operands and twiddle tw(8 i)
    wire [15:0] cos;
    wire [15:0] sin;

    twiddle_rom u_twiddle (
        .index ({1'b0, twiddle, 3'b000}),
        .cos   (cos),
        .sin   (sin)
    );

    reg signed [15:0] a_re;
    reg signed [15:0] a_im;
    reg signed [15:0] c_re;
    reg signed [15:0] c_im;
    reg signed [15:0] tw_cos;
    reg signed [15:0] tw_sin;

    // each stage loads only when its butterfly is valid
    always @(posedge stage_clk[1]) begin
        a_re <= a[31:16];
        a_im <= a[15:0];
        c_re <= c[31:16];
        c_im <= c[15:0];
        tw_cos <= cos;
        tw_sin <= sin;
    end

    // floor((a + c) / 2), difference, and d_re + d_im for the three-product form
    wire signed [15:0] half_sum_re = {a_re[15], a_re[15:1]} + {c_re[15], c_re[15:1]} + {15'd0, a_re[0] & c_re[0]};
    wire signed [15:0] half_sum_im = {a_im[15], a_im[15:1]} + {c_im[15], c_im[15:1]} + {15'd0, a_im[0] & c_im[0]};
    wire signed [17:0] a_re_wide = {{2{a_re[15]}}, a_re};
    wire signed [17:0] a_im_wide = {{2{a_im[15]}}, a_im};
    wire signed [17:0] c_re_wide = {{2{c_re[15]}}, c_re};
    wire signed [17:0] c_im_wide = {{2{c_im[15]}}, c_im};
    wire signed [16:0] cos_wide = {tw_cos[15], tw_cos};
    wire signed [16:0] sin_wide = {tw_sin[15], tw_sin};

    reg signed [15:0] half_re;
    reg signed [15:0] half_im;
    reg signed [16:0] d_re;
    reg signed [16:0] d_im;
    reg signed [17:0] d_sum;
    reg signed [15:0] k_cos;
    reg signed [16:0] sin_minus_cos;
    reg signed [16:0] cos_plus_sin;

    always @(posedge stage_clk[2]) begin
        half_re <= half_sum_re;
        half_im <= half_sum_im;
        d_re <= a_re_wide[16:0] - c_re_wide[16:0];
        d_im <= a_im_wide[16:0] - c_im_wide[16:0];
        d_sum <= a_re_wide + a_im_wide - c_re_wide - c_im_wide;
        k_cos <= tw_cos;
        sin_minus_cos <= sin_wide - cos_wide;
        cos_plus_sin <= cos_wide + sin_wide;
    end

    // multipliers, first stage: cos (d_re + d_im), d_re (sin - cos), d_im (cos + sin)
    wire signed [8:0] k1_low_byte = {1'b0, k_cos[7:0]};
    wire signed [7:0] k1_high_byte = k_cos[15:8];
    wire signed [8:0] k2_low_byte = {1'b0, sin_minus_cos[7:0]};
    wire signed [8:0] k2_high_byte = sin_minus_cos[16:8];
    wire signed [8:0] k3_low_byte = {1'b0, cos_plus_sin[7:0]};
    wire signed [8:0] k3_high_byte = cos_plus_sin[16:8];

    reg signed [25:0] k1_low;
    reg signed [25:0] k1_high;
    reg signed [25:0] k2_low;
    reg signed [25:0] k2_high;
    reg signed [25:0] k3_low;
    reg signed [25:0] k3_high;
    reg signed [15:0] half_re_2;
    reg signed [15:0] half_im_2;

    always @(posedge stage_clk[3]) begin
        k1_low <= d_sum * k1_low_byte;
        k1_high <= d_sum * k1_high_byte;
        k2_low <= d_re * k2_low_byte;
        k2_high <= d_re * k2_high_byte;
        k3_low <= d_im * k3_low_byte;
        k3_high <= d_im * k3_high_byte;
        half_re_2 <= half_re;
        half_im_2 <= half_im;
    end

    // multipliers, second stage: re = k1 - k3, im = k1 + k2, then sat16(x >>> 16)
    wire signed [35:0] k1 = {{2{k1_high[25]}}, k1_high, 8'd0} + {{10{k1_low[25]}}, k1_low};
    wire signed [35:0] k2 = {{2{k2_high[25]}}, k2_high, 8'd0} + {{10{k2_low[25]}}, k2_low};
    wire signed [35:0] k3 = {{2{k3_high[25]}}, k3_high, 8'd0} + {{10{k3_low[25]}}, k3_low};
    wire [19:0] product_re;
    wire [19:0] product_im;
    wire [15:0] re_fraction_unused;
    wire [15:0] im_fraction_unused;

    assign {product_re, re_fraction_unused} = k1 - k3;
    assign {product_im, im_fraction_unused} = k1 + k2;

    function [15:0] saturate;
        input [19:0] value;
        begin
            if (value[19:15] == {5{value[15]}}) begin
                saturate = value[15:0];
            end else begin
                saturate = {value[19], {15{~value[19]}}};
            end
        end
    endfunction

    reg [31:0] sum_q;
    reg [31:0] difference_q;

    always @(posedge stage_clk[4]) begin
        sum_q <= {half_re_2, half_im_2};
        difference_q <= {saturate(product_re), saturate(product_im)};
    end

    assign sum = sum_q;
    assign difference = difference_q;

endmodule
