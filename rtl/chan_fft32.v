module chan_fft32 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire         load_odd,
    input  wire         load_first,
    input  wire [511:0] v_re,
    input  wire [511:0] v_im,
    output reg          chan_valid,
    output reg  [4:0]   chan_k,
    output reg  [31:0]  chan_data,
    output reg          chan_last,
    output reg          chan_first
);

    // schedule: stages 0 and 1 in steps 0 to 31, then stages 2 to 4 of the four
    // 8-point blocks interleaved so that no butterfly reads a value less than
    // five steps after the butterfly that produced it; entry u is read out at
    // step 61 + u, five steps after its last butterfly at the earliest
    localparam LAST_STEP = 7'd92;
    localparam FIRST_OUTPUT = 7'd61;

    reg [6:0] step;
    reg       running;
    reg       frame_odd;
    reg       frame_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 7'd0;
        end else if (load) begin
            running <= 1'b1;
            step <= 7'd0;
        end else if (running) begin
            running <= (step != LAST_STEP);
            step <= step + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            frame_odd <= load_odd;
            frame_first <= load_first;
        end
    end

    // stage and butterfly number of this step
    reg [2:0] stage;
    reg [3:0] pair;

    always @(*) begin
        stage = 3'd0;
        pair = step[3:0];
        if (step[6:4] == 3'd1) begin
            stage = 3'd1;
        end
        case (step[6:2])
            5'd8: begin
                stage = 3'd2;
                pair = {2'd0, step[1:0]};
            end
            5'd9: begin
                stage = 3'd2;
                pair = {2'd1, step[1:0]};
            end
            5'd10: begin
                stage = 3'd3;
                pair = {2'd0, step[1:0]};
            end
            5'd11: begin
                stage = 3'd2;
                pair = {2'd2, step[1:0]};
            end
            5'd12: begin
                stage = 3'd3;
                pair = {2'd1, step[1:0]};
            end
            5'd13: begin
                stage = 3'd4;
                pair = {2'd0, step[1:0]};
            end
            5'd14: begin
                stage = 3'd2;
                pair = {2'd3, step[1:0]};
            end
            5'd15: begin
                stage = 3'd3;
                pair = {2'd2, step[1:0]};
            end
            5'd16: begin
                stage = 3'd4;
                pair = {2'd1, step[1:0]};
            end
            5'd17: begin
                stage = 3'd3;
                pair = {2'd3, step[1:0]};
            end
            5'd18: begin
                stage = 3'd4;
                pair = {2'd2, step[1:0]};
            end
            5'd19: begin
                stage = 3'd4;
                pair = {2'd3, step[1:0]};
            end
            default: begin
            end
        endcase
    end

    // entries u and u + span with span = 16 >> stage (low four bits kept),
    // twiddle tw(8 j 2^stage) with j = u mod span
    reg [4:0] upper;
    reg [3:0] span_low;
    reg [3:0] twiddle;

    always @(*) begin
        case (stage)
            3'd0: begin
                upper = {1'b0, pair};
                span_low = 4'd0;
                twiddle = pair;
            end
            3'd1: begin
                upper = {pair[3], 1'b0, pair[2:0]};
                span_low = 4'd8;
                twiddle = {pair[2:0], 1'b0};
            end
            3'd2: begin
                upper = {pair[3:2], 1'b0, pair[1:0]};
                span_low = 4'd4;
                twiddle = {pair[1:0], 2'b00};
            end
            3'd3: begin
                upper = {pair[3:1], 1'b0, pair[0]};
                span_low = 4'd2;
                twiddle = {pair[0], 3'b000};
            end
            default: begin
                upper = {pair, 1'b0};
                span_low = 4'd1;
                twiddle = 4'd0;
            end
        endcase
    end

    // the two entries of a butterfly differ in one address bit, so one lies in
    // each bank of the array when banks are chosen by address parity
    wire [3:0] lower = upper[3:0] | span_low;
    wire       upper_odd = ^upper;

    // issue registers
    reg       issue_valid;
    reg       issue_output;
    reg       issue_swap;
    reg [3:0] issue_even_index;
    reg [3:0] issue_odd_index;
    reg [3:0] issue_twiddle;
    reg [4:0] issue_entry;

    wire butterfly_step = running & (step < 7'd80);
    wire output_step = running & (step >= FIRST_OUTPUT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_output <= 1'b0;
        end else begin
            issue_valid <= butterfly_step;
            issue_output <= output_step;
        end
    end

    // butterfly and read-out addresses load only in their own steps, which
    // also keeps the array's read multiplexers still outside them
    wire issue_clk;
    wire readout_clk;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (butterfly_step),
        .test_enable (scan_en),
        .gclk        (issue_clk)
    );

    clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (output_step),
        .test_enable (scan_en),
        .gclk        (readout_clk)
    );

    always @(posedge issue_clk) begin
        issue_swap <= upper_odd;
        issue_even_index <= upper_odd ? lower : upper[3:0];
        issue_odd_index <= upper_odd ? upper[3:0] : lower;
        issue_twiddle <= twiddle;
    end

    always @(posedge readout_clk) begin
        issue_entry <= step[4:0] + 5'd3;
    end

    // butterfly latency: operands, sum and difference, two multiplier stages
    reg [4:1] busy_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_valid <= 4'd0;
        end else begin
            busy_valid <= {busy_valid[3:1], issue_valid};
        end
    end

    // one clock gate per butterfly stage, shared with the write addresses
    wire [4:1] stage_valid = {busy_valid[3:1], issue_valid};
    wire [4:1] stage_clk;

    wire [4:0]  swap_chain;
    wire [19:0] even_chain;
    wire [19:0] odd_chain;

    assign swap_chain[0] = issue_swap;
    assign even_chain[3:0] = issue_even_index;
    assign odd_chain[3:0] = issue_odd_index;

    genvar k;

    generate
        for (k = 1; k <= 4; k = k + 1) begin : pipe
            clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[k]),
                .test_enable (scan_en),
                .gclk        (stage_clk[k])
            );

            reg       write_swap;
            reg [3:0] write_even_index;
            reg [3:0] write_odd_index;

            always @(posedge stage_clk[k]) begin
                write_swap <= swap_chain[k - 1];
                write_even_index <= even_chain[4 * (k - 1) +: 4];
                write_odd_index <= odd_chain[4 * (k - 1) +: 4];
            end

            assign swap_chain[k] = write_swap;
            assign even_chain[4 * k +: 4] = write_even_index;
            assign odd_chain[4 * k +: 4] = write_odd_index;
        end
    endgenerate

    // register array, one clock gate per entry
    wire        write_valid = busy_valid[4];
    wire [31:0] sum;
    wire [31:0] difference;
    wire [31:0] even_write = swap_chain[4] ? difference : sum;
    wire [31:0] odd_write = swap_chain[4] ? sum : difference;
    wire [511:0] even_bank;
    wire [511:0] odd_bank;

    genvar e;

    generate
        for (e = 0; e < 32; e = e + 1) begin : entry
            localparam [4:0] ENTRY = e;
            localparam       ODD = ^ENTRY;
            localparam [3:0] INDEX = ENTRY[3:0];

            wire        entry_clk;
            wire        written = ODD ? (odd_chain[19:16] == INDEX) : (even_chain[19:16] == INDEX);
            wire        write_entry = write_valid & written & ~load;
            wire [31:0] write_word = ODD ? odd_write : even_write;
            reg  [31:0] value;

            // the input is zero unless this entry loads, so it stays still
            // through the other entries' writes while the gate is shut
            wire [31:0] next_value = ({32{load}} & {v_re[16 * e +: 16], v_im[16 * e +: 16]})
                | ({32{write_entry}} & write_word);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load | (write_valid & written)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= next_value;
            end

            if (ODD) begin : odd_entry
                assign odd_bank[32 * INDEX +: 32] = value;
            end else begin : even_entry
                assign even_bank[32 * INDEX +: 32] = value;
            end
        end
    endgenerate

    wire [31:0] even_read = even_bank[32 * issue_even_index +: 32];
    wire [31:0] odd_read = odd_bank[32 * issue_odd_index +: 32];

    chan_butterfly u_butterfly (
        .stage_clk  (stage_clk),
        .a          (issue_swap ? odd_read : even_read),
        .c          (issue_swap ? even_read : odd_read),
        .twiddle    (issue_twiddle),
        .sum        (sum),
        .difference (difference)
    );

    // read out in entry order, channel k = bitrev5(entry)
    reg [31:0] output_value;
    reg [4:0]  output_entry;
    reg        output_negate;
    reg        output_first;
    reg        output_valid;
    wire       output_clk;
    wire       result_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (issue_output),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (output_valid),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= issue_output;
        end
    end

    always @(posedge output_clk) begin
        if (^issue_entry) begin
            output_value <= odd_bank[32 * issue_entry[3:0] +: 32];
        end else begin
            output_value <= even_bank[32 * issue_entry[3:0] +: 32];
        end
        output_entry <= issue_entry;
        output_negate <= frame_odd & issue_entry[4];
        output_first <= frame_first;
    end

    // phase correction, sat16(-y) for odd k in odd frames
    function [15:0] negate;
        input [15:0] value;
        begin
            if (value == 16'h8000) begin
                negate = 16'h7fff;
            end else begin
                negate = 16'd0 - value;
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_valid <= 1'b0;
            chan_last <= 1'b0;
            chan_first <= 1'b0;
        end else begin
            chan_valid <= output_valid;
            chan_last <= output_valid & (output_entry == 5'd31);
            chan_first <= output_valid & output_first;
        end
    end

    always @(posedge result_clk) begin
        chan_k <= {output_entry[0], output_entry[1], output_entry[2], output_entry[3], output_entry[4]};
        if (output_negate) begin
            chan_data <= {negate(output_value[31:16]), negate(output_value[15:0])};
        end else begin
            chan_data <= output_value;
        end
    end

endmodule
