module hop_pattern (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       clear,
    input  wire       start,
    input  wire [8:0] cell_identity,
    input  wire [6:0] repetition,
    output reg        done,
    input  wire [3:0] candidate_low,
    input  wire [1:0] pair,
    output wire [3:0] tone_first,
    output wire [3:0] tone_second,
    output wire [1:0] term
);

    localparam IDLE    = 2'd0;
    localparam ADVANCE = 2'd1;
    localparam STEP    = 2'd2;
    localparam DRAIN   = 2'd3;

    // gold sequence windows x1(m..m+30) and x2(m..m+30), advanced ten steps a cycle
    reg [30:0] x1;
    reg [30:0] x2;

    wire [9:0] x1_new = x1[12:3] ^ x1[9:0];
    wire [9:0] x2_new = x2[12:3] ^ x2[11:2] ^ x2[10:1] ^ x2[9:0];

    reg [1:0] state;
    reg [7:0] steps;
    reg [6:0] remaining;
    reg       word_valid;
    reg [8:0] word;
    reg       residue_valid;
    reg [3:0] residue;
    reg [3:0] shift;

    // window m = 1600 + 10 t holds c(10 t) to c(10 t + 9)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            word_valid <= 1'b0;
            residue_valid <= 1'b0;
        end else if (clear) begin
            state <= IDLE;
            done <= 1'b0;
            word_valid <= 1'b0;
            residue_valid <= 1'b0;
        end else begin
            done <= 1'b0;
            word_valid <= (state == STEP);
            residue_valid <= word_valid;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= (repetition == 7'd0) ? DRAIN : ADVANCE;
                    end
                end
                ADVANCE: begin
                    if (steps == 8'd159)
                        state <= STEP;
                end
                STEP: begin
                    if (remaining == 7'd0)
                        state <= DRAIN;
                end
                default: begin
                    if (!word_valid & !residue_valid) begin
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // sequence and hop registers, clocked from the start until the drain ends
    wire pattern_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | (state != IDLE)),
        .test_enable (scan_en),
        .gclk        (pattern_clk)
    );

    always @(posedge pattern_clk) begin
        if ((state == IDLE) & start) begin
            x1 <= 31'd1;
            x2 <= {22'd0, cell_identity};
            steps <= 8'd0;
            remaining <= repetition;
        end else if ((state == ADVANCE) | (state == STEP)) begin
            x1 <= {x1_new, x1[30:10]};
            x2 <= {x2_new, x2[30:10]};
            steps <= steps + 8'd1;
            if (state == STEP)
                remaining <= remaining - 7'd1;
        end
    end

    // f(t) = (f(t - 1) + (c(10 t + 1 .. 10 t + 9) mod 11) + 1) mod 12
    wire [8:0] gold_bits = x1[9:1] ^ x2[9:1];
    wire [6:0] folded = {1'b0, word[8:6], 3'd0} + {4'd0, word[8:6]} + {1'b0, word[5:0]};
    wire [6:0] remainder = folded % 7'd11;
    wire [4:0] accumulated = {1'b0, shift} + {1'b0, residue} + 5'd1;

    always @(posedge pattern_clk) begin
        if (state == STEP)
            word <= gold_bits;
        if (word_valid)
            residue <= remainder[3:0];
    end

    always @(posedge pattern_clk or negedge rst_n) begin
        if (!rst_n)
            shift <= 4'd0;
        else if ((state == IDLE) & start)
            shift <= 4'd0;
        else if (residue_valid)
            shift <= (accumulated >= 5'd12) ? accumulated[3:0] - 4'd12 : accumulated[3:0];
    end

    // hop rule of one repetition, n(4t) = (n(0) + f(t)) mod 12
    wire [4:0] base_sum = {1'b0, candidate_low} + {1'b0, shift};
    wire [3:0] n0 = (base_sum >= 5'd12) ? base_sum[3:0] - 4'd12 : base_sum[3:0];
    wire [3:0] n1 = {n0[3:1], ~n0[0]};
    wire [3:0] n2 = (n1 < 4'd6) ? n1 + 4'd6 : n1 - 4'd6;
    wire [3:0] n3 = {n2[3:1], ~n2[0]};

    assign tone_first = (pair == 2'd0) ? n0 : (pair == 2'd1) ? n1 : n2;
    assign tone_second = (pair == 2'd0) ? n1 : (pair == 2'd1) ? n2 : n3;

    // term index: +1, -1, +6, -6
    assign term = (pair == 2'd1) ? ((n1 < 4'd6) ? 2'd2 : 2'd3) :
                  (pair == 2'd0) ? {1'b0, n0[0]} : {1'b0, n2[0]};

endmodule
