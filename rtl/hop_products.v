module hop_products (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [1:0]  term,
    input  wire        first_repetition,
    input  wire [2:0]  reps,
    input  wire        word_valid,
    input  wire [1:0]  word_index,
    input  wire [63:0] word_data,
    input  wire        product_valid,
    input  wire [32:0] product_re,
    input  wire [32:0] product_im,
    input  wire        update,
    input  wire [1:0]  write_index,
    output wire [63:0] write_data,
    output wire [3:0]  write_lanes
);

    // old term from the record words, each term {re[23:0], im[23:0]}
    reg [47:0] old_term;
    wire       word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always @(posedge word_clk) begin
        case ({term, word_index})
            4'b00_00: old_term <= word_data[47:0];
            4'b01_00: old_term[15:0] <= word_data[63:48];
            4'b01_01: old_term[47:16] <= word_data[31:0];
            4'b10_01: old_term[31:0] <= word_data[63:32];
            4'b10_10: old_term[47:32] <= word_data[15:0];
            4'b11_10: old_term <= word_data[63:16];
            default: old_term <= old_term;
        endcase
    end

    // P >>> (8 + log2 R)
    wire signed [32:0] p_re = product_re;
    wire signed [32:0] p_im = product_im;
    wire [3:0] shift = {1'b1, reps};
    wire signed [32:0] shifted_re = p_re >>> shift;
    wire signed [32:0] shifted_im = p_im >>> shift;

    reg signed [24:0] scaled_re;
    reg signed [24:0] scaled_im;
    wire              product_clk;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    always @(posedge product_clk) begin
        scaled_re <= shifted_re[24:0];
        scaled_im <= shifted_im[24:0];
    end

    // sat24 accumulation, or a plain write in the first repetition
    wire signed [23:0] old_re = first_repetition ? 24'sd0 : old_term[47:24];
    wire signed [23:0] old_im = first_repetition ? 24'sd0 : old_term[23:0];
    wire [25:0] sum_re = {{2{old_re[23]}}, old_re} + {scaled_re[24], scaled_re};
    wire [25:0] sum_im = {{2{old_im[23]}}, old_im} + {scaled_im[24], scaled_im};

    function [23:0] sat24;
        input [25:0] value;
        begin
            if (!value[25] & (value[24] | value[23]))
                sat24 = 24'h7fffff;
            else if (value[25] & ~(value[24] & value[23]))
                sat24 = 24'h800000;
            else
                sat24 = value[23:0];
        end
    endfunction

    reg [47:0] new_term;
    wire       update_clk;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gclk        (update_clk)
    );

    always @(posedge update_clk) begin
        new_term <= {sat24(sum_re), sat24(sum_im)};
    end

    // record word k, in 16-bit lanes; lanes of other terms carry zero
    // and are written only for the 6-hop term that the first repetition clears
    reg [63:0] data;
    reg [3:0]  lanes;

    wire six_pair = first_repetition & term[1];

    always @* begin
        case (write_index)
            2'd0: begin
                data = {(term == 2'd1) ? new_term[15:0] : 16'd0,
                        (term == 2'd0) ? new_term : 48'd0};
                lanes = {term == 2'd1, {3{term == 2'd0}}};
            end
            2'd1: begin
                data = {(term == 2'd2) ? new_term[31:0] : 32'd0,
                        (term == 2'd1) ? new_term[47:16] : 32'd0};
                lanes = {{2{term == 2'd2 | six_pair}}, {2{term == 2'd1}}};
            end
            default: begin
                data = {(term == 2'd3) ? new_term : 48'd0,
                        (term == 2'd2) ? new_term[47:32] : 16'd0};
                lanes = {{3{term == 2'd3 | six_pair}}, term == 2'd2 | six_pair};
            end
        endcase
    end

    assign write_data = data;
    assign write_lanes = lanes;

endmodule
