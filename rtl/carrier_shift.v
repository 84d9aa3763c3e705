module carrier_shift (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         chan_valid,
    input  wire [4:0]   chan_k,
    input  wire [31:0]  chan_data,
    input  wire         chan_last,
    input  wire         chan_first,
    input  wire [39:0]  act_channel,
    input  wire [127:0] act_nco,
    output reg          dec_valid,
    output reg  [2:0]   dec_carrier,
    output reg  [31:0]  dec_data,
    output reg          dec_first
);

    // channel capture
    wire [255:0] captured;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_capture
            wire       capture_enable = chan_valid & (chan_k == act_channel[5*c +: 5]);
            wire       capture_clk;
            reg [31:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (capture_enable),
                .test_enable (scan_en),
                .gclk        (capture_clk)
            );

            always @(posedge capture_clk) begin
                value <= chan_data;
            end

            assign captured[32*c +: 32] = value;
        end
    endgenerate

    // frame numbering
    reg  [3:0] frame_next;
    reg  [3:0] frame;
    reg        phase_zero;
    reg        first_pending;
    reg        mix_active;
    reg  [3:0] mix_count;

    wire       frame_end = chan_valid & chan_last;
    wire [3:0] frame_start = chan_first ? 4'd0 : frame_next;
    wire [2:0] mix_carrier = mix_count[3:1];
    wire       mix_step = mix_count[0];
    wire       output_frame = (frame[1:0] == 2'b11);

    wire mix_clk;

    clock_gate u_mix_gate (
        .clk         (clk),
        .enable      (frame_end | mix_active),
        .test_enable (scan_en),
        .gclk        (mix_clk)
    );

    // mixer sequence, two steps a carrier
    // the filter of an output frame ends 92 cycles after chan_last, so frames must end at least 93 cycles apart
    always @(posedge mix_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_next <= 4'd0;
            frame <= 4'd0;
            phase_zero <= 1'b0;
            mix_active <= 1'b0;
            mix_count <= 4'd0;
        end else if (frame_end) begin
            frame_next <= frame_start + 4'd1;
            frame <= frame_start;
            phase_zero <= chan_first;
            mix_active <= 1'b1;
            mix_count <= 4'd0;
        end else begin
            mix_count <= mix_count + 4'd1;
            if (mix_count == 4'd15) begin
                mix_active <= 1'b0;
            end
        end
    end

    // nco phases
    // the ring turns once a frame, so carrier c is at the head in its mixer steps
    reg [127:0] phase_ring;

    wire        ring_enable = mix_active & mix_step;
    wire        ring_clk;
    wire [15:0] phase_now = phase_zero ? 16'd0 : phase_ring[15:0];
    wire [15:0] nco_word = act_nco[16*mix_carrier +: 16];

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_enable),
        .test_enable (scan_en),
        .gclk        (ring_clk)
    );

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_ring <= {128{1'b0}};
        end else begin
            phase_ring <= {phase_now + nco_word, phase_ring[127:16]};
        end
    end

    // pipeline tags
    reg        select_valid;
    reg        select_step;
    reg  [2:0] select_carrier;
    reg        read_active;
    reg  [5:0] read_count;
    reg  [2:0] flight_valid;
    reg [17:0] flight_tag;
    reg        late_valid;
    reg  [4:0] late_tag;
    reg        operand_valid;
    reg        operand_mix;
    reg        operand_first;
    reg        operand_last;
    reg  [2:0] operand_carrier;
    reg        product_valid;
    reg        product_mix;
    reg        product_last;
    reg  [2:0] product_carrier;
    reg        sum_valid;
    reg        sum_mix;
    reg        sum_last;
    reg  [2:0] sum_carrier;

    wire       return_valid = flight_valid[2];
    wire [5:0] return_tag = flight_tag[17:12];
    wire       early_valid = return_valid & return_tag[0];

    // datapath clock
    // the datapath registers have no enables and load in every gated cycle, only the tags mark valid work
    wire       datapath_enable = mix_active | select_valid | return_valid | late_valid | operand_valid | product_valid;
    wire       datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gclk        (datapath_clk)
    );

    // twiddle index
    reg [7:0] select_index;

    always @(posedge datapath_clk) begin
        select_index <= phase_now[15:8];
    end

    wire [15:0] twiddle_cos;
    wire [15:0] twiddle_sin;

    twiddle_rom u_twiddle (
        .index (select_index),
        .cos   (twiddle_cos),
        .sin   (twiddle_sin)
    );

    // mixer operands
    // step 0 forms (y_re C, y_im C), step 1 adds (y_im S, -y_re S)
    wire [31:0] channel_value = captured[32*select_carrier +: 32];
    wire [16:0] value_re = {channel_value[31], channel_value[31:16]};
    wire [16:0] value_im = {channel_value[15], channel_value[15:0]};
    wire [16:0] mix_re = select_step ? value_im : value_re;
    wire [16:0] mix_im = select_step ? 17'd0 - value_re : value_im;
    wire [15:0] mix_coef = select_step ? twiddle_sin : twiddle_cos;

    // state words
    wire [63:0] state_word;

    reg [63:0] word_delay;
    reg [31:0] low_delay;

    // the delay line loads only while filter reads return
    wire window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (return_valid),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always @(posedge window_clk) begin
        word_delay <= state_word;
        low_delay <= word_delay[31:0];
    end

    // symmetric taps j and 15 - j are added before the product
    // the words of taps (2i, 2i + 1) and (14 - 2i, 15 - 2i) come in a pair, and give the sums for g[2i] and g[2i + 1]
    wire [31:0] near_tap = early_valid ? word_delay[63:32] : low_delay;
    wire [31:0] far_tap = early_valid ? state_word[31:0] : word_delay[63:32];
    wire [16:0] filter_re = {near_tap[31], near_tap[31:16]} + {far_tap[31], far_tap[31:16]};
    wire [16:0] filter_im = {near_tap[15], near_tap[15:0]} + {far_tap[15], far_tap[15:0]};
    wire [2:0]  filter_tap = early_valid ? {return_tag[2:1], 1'b0} : {late_tag[1:0], 1'b1};

    reg [15:0] filter_coef;

    always @(*) begin
        case (filter_tap)
            3'd0: filter_coef = 16'd36;
            3'd1: filter_coef = -16'd30;
            3'd2: filter_coef = -16'd421;
            3'd3: filter_coef = -16'd857;
            3'd4: filter_coef = -16'd279;
            3'd5: filter_coef = 16'd2287;
            3'd6: filter_coef = 16'd6274;
            default: filter_coef = 16'd9374;
        endcase
    end

    // operand registers
    reg [16:0] operand_re;
    reg [16:0] operand_im;
    reg [15:0] operand_coef;

    always @(posedge datapath_clk) begin
        operand_re <= select_valid ? mix_re : filter_re;
        operand_im <= select_valid ? mix_im : filter_im;
        operand_coef <= select_valid ? mix_coef : filter_coef;
    end

    // products and sums
    wire [16:0] sum_re;
    wire [16:0] sum_im;

    shift_mac u_mac_re (
        .clk     (datapath_clk),
        .operand (operand_re),
        .coef    (operand_coef),
        .first   (operand_first),
        .scaled  (sum_re)
    );

    shift_mac u_mac_im (
        .clk     (datapath_clk),
        .operand (operand_im),
        .coef    (operand_coef),
        .first   (operand_first),
        .scaled  (sum_im)
    );

    // result
    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] == value[15]) begin
                saturate = value[15:0];
            end else begin
                saturate = {value[16], {15{~value[16]}}};
            end
        end
    endfunction

    wire [31:0] result = {saturate(sum_re), saturate(sum_im)};
    wire        write_now = sum_valid & sum_mix & sum_last;
    wire        output_now = sum_valid & ~sum_mix & sum_last;
    wire        read_start = write_now & (sum_carrier == 3'd7) & output_frame;

    // filter reads, words of tap pairs i and 7 - i in turn
    wire [2:0] read_pair = {read_count[0], read_count[2:1] ^ {2{read_count[0]}}};
    wire [2:0] read_word = frame[3:1] - read_pair;

    sram_64x64 u_state (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (write_now | read_active),
        .we      (write_now),
        .addr    (write_now ? {sum_carrier, frame[3:1]} : {read_count[5:3], read_word}),
        .wdata   ({result, result}),
        .wmask   (frame[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
        .rdata   (state_word)
    );

    // read tags move only while reads are in flight
    wire tag_clk;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (read_active | (|flight_valid)),
        .test_enable (scan_en),
        .gclk        (tag_clk)
    );

    always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_tag <= 18'd0;
            late_tag <= 5'd0;
        end else begin
            flight_tag <= {flight_tag[11:0], read_count};
            late_tag <= return_tag[5:1];
        end
    end

    // pipeline control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_step <= 1'b0;
            select_carrier <= 3'd0;
            read_active <= 1'b0;
            read_count <= 6'd0;
            flight_valid <= 3'd0;
            late_valid <= 1'b0;
            operand_valid <= 1'b0;
            operand_mix <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            operand_carrier <= 3'd0;
            product_valid <= 1'b0;
            product_mix <= 1'b0;
            product_last <= 1'b0;
            product_carrier <= 3'd0;
            sum_valid <= 1'b0;
            sum_mix <= 1'b0;
            sum_last <= 1'b0;
            sum_carrier <= 3'd0;
        end else begin
            select_valid <= mix_active;
            select_step <= mix_step;
            select_carrier <= mix_carrier;

            if (read_start) begin
                read_active <= 1'b1;
                read_count <= 6'd0;
            end else if (read_active) begin
                read_count <= read_count + 6'd1;
                if (read_count == 6'd63) begin
                    read_active <= 1'b0;
                end
            end

            flight_valid <= {flight_valid[1:0], read_active};
            late_valid <= early_valid;

            operand_valid <= select_valid | early_valid | late_valid;
            operand_mix <= select_valid;
            if (select_valid) begin
                operand_first <= ~select_step;
                operand_last <= select_step;
                operand_carrier <= select_carrier;
            end else if (early_valid) begin
                operand_first <= (return_tag[2:1] == 2'd0);
                operand_last <= 1'b0;
                operand_carrier <= return_tag[5:3];
            end else begin
                operand_first <= 1'b0;
                operand_last <= (late_tag[1:0] == 2'd3);
                operand_carrier <= late_tag[4:2];
            end

            product_valid <= operand_valid;
            product_mix <= operand_mix;
            product_last <= operand_last;
            product_carrier <= operand_carrier;

            sum_valid <= product_valid;
            sum_mix <= product_mix;
            sum_last <= product_last;
            sum_carrier <= product_carrier;
        end
    end

    // decimated outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            dec_valid <= 1'b0;
            dec_first <= 1'b0;
        end else begin
            if (frame_end & chan_first) begin
                first_pending <= 1'b1;
            end else if (output_now & (sum_carrier == 3'd0)) begin
                first_pending <= 1'b0;
            end

            dec_valid <= output_now;
            dec_first <= output_now & (sum_carrier == 3'd0) & first_pending;
        end
    end

    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_now),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_carrier <= 3'd0;
            dec_data <= 32'd0;
        end else begin
            dec_carrier <= sum_carrier;
            dec_data <= result;
        end
    end

endmodule
