module hop_dft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_last,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire        use_twiddle,
    input  wire [5:0]  twiddle_phase,
    output wire        out_valid,
    output wire [38:0] out_re,
    output wire [38:0] out_im
);

    // valid and framing flags, on the free-running clock
    reg [4:0] valid;
    reg [3:0] first;
    reg [4:0] last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 5'd0;
            first <= 4'd0;
            last <= 5'd0;
        end else begin
            valid <= {valid[3:0], in_valid};
            first <= {first[2:0], in_first};
            last <= {last[3:0], in_last};
        end
    end

    assign out_valid = valid[4] & last[4];

    // datapath clock, running while a job is active or values drain
    wire datapath_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (active | (|valid)),
        .test_enable (scan_en),
        .gclk        (datapath_clk)
    );

    // operands, the twiddle conj(tw(4 m)) for the transform
    wire [15:0] twiddle_cos;
    wire [15:0] twiddle_sin;

    twiddle_rom u_twiddle (
        .index ({twiddle_phase, 2'b00}),
        .cos   (twiddle_cos),
        .sin   (twiddle_sin)
    );

    reg [31:0] operand_a;
    reg [31:0] operand_b;

    always @(posedge datapath_clk) begin
        operand_a <= in_a;
        operand_b <= use_twiddle ? {twiddle_cos, twiddle_sin} : in_b;
    end

    // a times conj(b): four products, each split on the low and high byte of b
    wire signed [15:0] a_re = operand_a[31:16];
    wire signed [15:0] a_im = operand_a[15:0];
    wire signed [8:0]  b_re_low = {1'b0, operand_b[23:16]};
    wire signed [7:0]  b_re_high = operand_b[31:24];
    wire signed [8:0]  b_im_low = {1'b0, operand_b[7:0]};
    wire signed [7:0]  b_im_high = operand_b[15:8];

    reg signed [24:0] rr_low;
    reg signed [23:0] rr_high;
    reg signed [24:0] ii_low;
    reg signed [23:0] ii_high;
    reg signed [24:0] ir_low;
    reg signed [23:0] ir_high;
    reg signed [24:0] ri_low;
    reg signed [23:0] ri_high;

    always @(posedge datapath_clk) begin
        rr_low <= a_re * b_re_low;
        rr_high <= a_re * b_re_high;
        ii_low <= a_im * b_im_low;
        ii_high <= a_im * b_im_high;
        ir_low <= a_im * b_re_low;
        ir_high <= a_im * b_re_high;
        ri_low <= a_re * b_im_low;
        ri_high <= a_re * b_im_high;
    end

    // real part a_re b_re + a_im b_im, imaginary part a_im b_re - a_re b_im
    reg signed [24:0] re_low;
    reg signed [24:0] re_high;
    reg signed [24:0] im_low;
    reg signed [24:0] im_high;

    always @(posedge datapath_clk) begin
        re_low <= rr_low + ii_low;
        re_high <= rr_high + ii_high;
        im_low <= ir_low - ri_low;
        im_high <= ir_high - ri_high;
    end

    reg [32:0] product_re;
    reg [32:0] product_im;

    always @(posedge datapath_clk) begin
        product_re <= {re_high, 8'd0} + {{8{re_low[24]}}, re_low};
        product_im <= {im_high, 8'd0} + {{8{im_low[24]}}, im_low};
    end

    // accumulation over one run
    reg signed [38:0] sum_re;
    reg signed [38:0] sum_im;

    always @(posedge datapath_clk) begin
        if (valid[3]) begin
            sum_re <= (first[3] ? 39'sd0 : sum_re) + {{6{product_re[32]}}, product_re};
            sum_im <= (first[3] ? 39'sd0 : sum_im) + {{6{product_im[32]}}, product_im};
        end
    end

    assign out_re = sum_re;
    assign out_im = sum_im;

endmodule
