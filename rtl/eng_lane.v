module eng_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [2:0]  word_write,
    input  wire [63:0] word_data,
    input  wire        swap,
    input  wire [1:0]  term_select,
    input  wire [15:0] twiddle_cos,
    input  wire [15:0] twiddle_sin,
    input  wire        acc_first,
    input  wire        sum_load,
    input  wire        square_first,
    input  wire        energy_first,
    input  wire        compare_valid,
    input  wire        compare_first,
    input  wire [7:0]  compare_bin,
    output reg  [14:0] best_power,
    output reg  [7:0]  best_bin
);

    wire gclk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // prefetched record, one clock gate per word
    wire [191:0] next_record;

    genvar part;

    generate
        for (part = 0; part < 3; part = part + 1) begin : next_word
            wire word_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (enable & word_write[part]),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            reg [63:0] value;

            always @(posedge word_clk) begin
                value <= word_data;
            end

            assign next_record[64 * part +: 64] = value;
        end
    endgenerate

    // block exponent: bits that the widest component needs beyond 21
    wire [7:0] wide_21;
    wire [7:0] wide_22;
    wire [7:0] wide_23;

    generate
        for (part = 0; part < 8; part = part + 1) begin : parts
            wire [3:0] top = next_record[24 * part + 20 +: 4];

            assign wide_21[part] = (top != 4'b0000) & (top != 4'b1111);
            assign wide_22[part] = (top[3:1] != 3'b000) & (top[3:1] != 3'b111);
            assign wide_23[part] = top[3] ^ top[2];
        end
    endgenerate

    wire [1:0] exponent_next = (|wide_23) ? 2'd3 : (|wide_22) ? 2'd2 : (|wide_21) ? 2'd1 : 2'd0;

    // terms in use, t = term >>> e, which leaves every component inside 21 bits
    wire [167:0] shifted_next;

    generate
        for (part = 0; part < 8; part = part + 1) begin : shifts
            wire [23:0] component = next_record[24 * part +: 24];

            assign shifted_next[21 * part +: 21] = (exponent_next == 2'd3) ? component[23:3] :
                                                   (exponent_next == 2'd2) ? component[22:2] :
                                                   (exponent_next == 2'd1) ? component[21:1] :
                                                   component[20:0];
        end
    endgenerate

    reg [167:0] record;
    reg [1:0]   exponent;

    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (enable & swap),
        .test_enable (scan_en),
        .gclk        (record_clk)
    );

    always @(posedge record_clk) begin
        record <= shifted_next;
        exponent <= exponent_next;
    end

    // pair operands: tw(-m) = conj(tw(m)), so the +d and -d terms of a pair share one twiddle
    wire [41:0] plus_one = record[41:0];
    wire [41:0] minus_one = record[83:42];
    wire [41:0] plus_six = record[125:84];
    wire [41:0] minus_six = record[167:126];

    reg [20:0] add_left;
    reg [20:0] add_right;
    reg [20:0] sub_left;
    reg [20:0] sub_right;

    always @(*) begin
        case (term_select)
            2'd0: begin
                add_left = plus_one[41:21];
                add_right = minus_one[41:21];
                sub_left = minus_one[20:0];
                sub_right = plus_one[20:0];
            end
            2'd1: begin
                add_left = plus_one[20:0];
                add_right = minus_one[20:0];
                sub_left = plus_one[41:21];
                sub_right = minus_one[41:21];
            end
            2'd2: begin
                add_left = plus_six[41:21];
                add_right = minus_six[41:21];
                sub_left = minus_six[20:0];
                sub_right = plus_six[20:0];
            end
            default: begin
                add_left = plus_six[20:0];
                add_right = minus_six[20:0];
                sub_left = plus_six[41:21];
                sub_right = minus_six[41:21];
            end
        endcase
    end

    // real part: (re+ + re-) C + (im- - im+) S, imaginary part: (im+ + im-) C + (re+ - re-) S
    reg signed [21:0] cos_operand;
    reg signed [21:0] sin_operand;

    always @(posedge gclk) begin
        cos_operand <= {add_left[20], add_left} + {add_right[20], add_right};
        sin_operand <= {sub_left[20], sub_left} - {sub_right[20], sub_right};
    end

    // multiply, first stage: twiddle split into a signed high byte and an unsigned low byte
    wire signed [7:0] cos_high = twiddle_cos[15:8];
    wire signed [7:0] sin_high = twiddle_sin[15:8];
    wire signed [8:0] cos_low = {1'b0, twiddle_cos[7:0]};
    wire signed [8:0] sin_low = {1'b0, twiddle_sin[7:0]};

    wire signed [30:0] high_next = cos_operand * cos_high + sin_operand * sin_high;
    wire signed [30:0] low_next = cos_operand * cos_low + sin_operand * sin_low;

    reg signed [30:0] product_high;
    reg signed [30:0] product_low;

    always @(posedge gclk) begin
        product_high <= high_next;
        product_low <= low_next;
    end

    // multiply, second stage
    wire signed [38:0] low_wide = {{8{product_low[30]}}, product_low};

    reg signed [38:0] product;

    always @(posedge gclk) begin
        product <= $signed({product_high, 8'd0}) + low_wide;
    end

    // accumulate: real and imaginary parts alternate, so each sum meets its partner two cycles later
    reg signed [38:0] acc_early;
    reg signed [38:0] acc_late;

    wire signed [38:0] acc_base = acc_first ? 39'd0 : acc_late;

    always @(posedge gclk) begin
        acc_early <= acc_base + product;
        acc_late <= acc_early;
    end

    // shifted terms of 21 bits and twiddles within +-32767 keep |S| below 2^38, so the
    // sum fits 39 bits and sat20(S >>> 19) never saturates
    reg [19:0] sum_re;
    reg [19:0] sum_im;

    // sums and peak, clocked only for a sum or a compare
    wire result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (enable & (sum_load | compare_valid)),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        if (sum_load) begin
            sum_re <= acc_late[38:19];
            sum_im <= acc_early[38:19];
        end
    end

    // magnitude squared, first stage: one squarer takes the real part, then the imaginary part
    wire [19:0]       square_in = square_first ? sum_re : sum_im;
    wire signed [9:0] square_high = square_in[19:10];
    wire signed [10:0] square_low = {1'b0, square_in[9:0]};

    wire signed [19:0] high_high_next = square_high * square_high;
    wire signed [20:0] high_low_next = square_high * square_low;
    wire [19:0]        low_low_next = square_in[9:0] * square_in[9:0];

    reg signed [19:0] high_high;
    reg signed [20:0] high_low;
    reg [19:0]        low_low;

    always @(posedge gclk) begin
        high_high <= high_high_next;
        high_low <= high_low_next;
        low_low <= low_low_next;
    end

    // magnitude squared, second stage
    reg [39:0] energy;

    // the high and low squares do not overlap
    wire [39:0]        square = {high_high, low_low} + {{8{high_low[20]}}, high_low, 11'd0};
    wire [39:0]        energy_base = energy_first ? 40'd0 : energy;
    wire [39:0]        energy_next = energy_base + square;

    always @(posedge gclk) begin
        energy <= energy_next;
    end

    // peak, first bin wins ties
    reg [39:0] best_energy;
    reg [1:0]  best_exponent;

    always @(posedge result_clk) begin
        if (compare_valid && (compare_first || energy > best_energy)) begin
            best_energy <= energy;
            best_bin <= compare_bin;
        end

        if (compare_valid && compare_first)
            best_exponent <= exponent;
    end

    // power: E x 4^e in the 15-bit floating format, 15'h7fff from 2^41 on
    wire [45:0] scaled_energy = {6'd0, best_energy} << {best_exponent, 1'b0};

    reg [5:0] leading;
    integer   position;

    always @(*) begin
        leading = 6'd0;
        for (position = 10; position < 46; position = position + 1) begin
            if (scaled_energy[position])
                leading = position[5:0] - 6'd9;
        end
    end

    wire [9:0] mantissa = scaled_energy[leading +: 10];

    always @(posedge gclk) begin
        best_power <= leading[5] ? 15'h7fff : {leading[4:0], mantissa};
    end

endmodule
