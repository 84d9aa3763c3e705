module channelizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        smp_valid,
    input  wire [31:0] smp_data,
    input  wire        smp_align,
    output wire        smp_ready,
    input  wire        coef_valid,
    input  wire [7:0]  coef_tap,
    input  wire [15:0] coef_value,
    output wire        coef_take,
    input  wire        coef_swap,
    output wire        coef_idle,
    output wire        chan_valid,
    output wire [4:0]  chan_k,
    output wire [31:0] chan_data,
    output wire        chan_last,
    output wire        chan_first
);

    // sample index and frames since the mark; from frame 11 on no read reaches
    // back before the mark, so the count stops there
    reg [8:0] sample_index;
    reg [3:0] age_count;
    reg       pending_valid;

    wire       take_sample = smp_valid & smp_ready;
    wire [8:0] accept_index = smp_align ? 9'd0 : sample_index;
    wire [3:0] accept_age = smp_align ? 4'd0 : age_count;
    wire       accept_closes = (accept_index[3:0] == 4'd15);

    // one frame streams and one may wait; the sample that would close a third is held
    assign smp_ready = ~(pending_valid & (sample_index[3:0] == 4'd15));

    // sample count and staging load on accepted samples only
    wire sample_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (take_sample),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index <= 9'd0;
            age_count <= 4'd0;
        end else begin
            sample_index <= accept_index + 9'd1;
            if (accept_closes & (accept_age != 4'd11)) begin
                age_count <= accept_age + 4'd1;
            end else begin
                age_count <= accept_age;
            end
        end
    end

    // sample staging
    reg        staged_valid;
    reg [31:0] staged_data;
    reg [8:0]  staged_index;
    reg [3:0]  staged_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= take_sample;
        end
    end

    always @(posedge sample_clk) begin
        staged_data <= smp_data;
        staged_index <= accept_index;
        staged_age <= accept_age;
    end

    wire write_sample = staged_valid;
    wire frame_closed = staged_valid & (staged_index[3:0] == 4'd15);

    // read stream over branch pairs (2 pair, 2 pair + 1) and tap rows
    reg       busy;
    reg [3:0] pair;
    reg [2:0] tap;
    reg [7:0] frame_base;
    reg [3:0] frame_age;
    reg       frame_odd;
    reg [7:0] pending_base;
    reg [3:0] pending_age;
    reg       pending_odd;

    wire issue = busy & ~write_sample;
    wire last_read = (pair == 4'd15) & (tap == 3'd5);
    wire stream_free = ~busy | (issue & last_read);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pair <= 4'd0;
            tap <= 3'd0;
            pending_valid <= 1'b0;
        end else begin
            if (issue) begin
                if (tap == 3'd5) begin
                    tap <= 3'd0;
                    pair <= pair + 4'd1;
                end else begin
                    tap <= tap + 3'd1;
                end
            end
            if (stream_free) begin
                busy <= pending_valid | frame_closed;
                pending_valid <= pending_valid & frame_closed;
            end else if (frame_closed) begin
                pending_valid <= 1'b1;
            end
        end
    end

    // frame registers load once a frame
    wire frame_clk;
    wire pending_clk;

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (stream_free & (pending_valid | frame_closed)),
        .test_enable (scan_en),
        .gclk        (frame_clk)
    );

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (frame_closed),
        .test_enable (scan_en),
        .gclk        (pending_clk)
    );

    always @(posedge frame_clk) begin
        if (pending_valid) begin
            frame_base <= pending_base;
            frame_age <= pending_age;
            frame_odd <= pending_odd;
        end else begin
            frame_base <= staged_index[8:1];
            frame_age <= staged_age;
            frame_odd <= staged_index[4];
        end
    end

    always @(posedge pending_clk) begin
        pending_base <= staged_index[8:1];
        pending_age <= staged_age;
        pending_odd <= staged_index[4];
    end

    // sample 16 n + 15 - p - 32 m of both branches sits at word 8 n + 7 - (p >> 1) - 16 m
    wire [6:0] read_offset = {tap, pair};
    wire [7:0] read_address = frame_base - {1'b0, read_offset};

    // samples before the alignment mark read as zero
    wire read_zero = (read_offset > {frame_age, 3'b111});

    // coefficient banks
    reg live_bank;
    reg swap_waiting;

    assign coef_idle = ~swap_waiting;
    assign coef_take = coef_valid & ~issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_bank <= 1'b0;
            swap_waiting <= 1'b0;
        end else if (swap_waiting & stream_free) begin
            live_bank <= ~live_bank;
            swap_waiting <= 1'b0;
        end else if (coef_swap) begin
            swap_waiting <= 1'b1;
        end
    end

    // tap p + 32 m goes to word (p >> 1) + 16 m of the loading bank, odd p in the upper half
    wire [7:0]  coef_write_address = {~live_bank, coef_tap[7:5], coef_tap[4:1]};
    wire [31:0] coef_write_mask = coef_tap[0] ? 32'hffff0000 : 32'h0000ffff;

    // macros
    wire [31:0] even_word;
    wire [31:0] odd_word;
    wire [31:0] coef_word;

    sram_256x32 u_hist0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (issue | (write_sample & ~staged_index[0])),
        .we      (write_sample),
        .addr    (write_sample ? staged_index[8:1] : read_address),
        .wdata   (staged_data),
        .wmask   (32'hffffffff),
        .rdata   (even_word)
    );

    sram_256x32 u_hist1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (issue | (write_sample & staged_index[0])),
        .we      (write_sample),
        .addr    (write_sample ? staged_index[8:1] : read_address),
        .wdata   (staged_data),
        .wmask   (32'hffffffff),
        .rdata   (odd_word)
    );

    sram_256x32 u_coef (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (issue | coef_take),
        .we      (~issue),
        .addr    (issue ? {live_bank, read_offset} : coef_write_address),
        .wdata   ({coef_value, coef_value}),
        .wmask   (coef_write_mask),
        .rdata   (coef_word)
    );

    // control along the read latency and the lanes
    reg [6:1] stage_valid;
    reg [4:1] stage_restart;
    reg [6:1] stage_last;
    reg [3:1] stage_zero;
    reg [3:0] stage_pair [1:6];
    reg [6:1] stage_odd;
    reg [6:1] stage_first;

    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 6'd0;
        end else begin
            stage_valid <= {stage_valid[5:1], issue};
        end
    end

    always @(posedge clk) begin
        stage_restart <= {stage_restart[3:1], issue & (tap == 3'd0)};
        stage_last <= {stage_last[5:1], tap == 3'd5};
        stage_zero <= {stage_zero[2:1], read_zero};
        stage_odd <= {stage_odd[5:1], frame_odd};
        stage_first <= {stage_first[5:1], frame_age == 4'd0};
        stage_pair[1] <= pair;
        for (s = 2; s <= 6; s = s + 1) begin
            stage_pair[s] <= stage_pair[s - 1];
        end
    end

    // mac lanes, one clock gate per pipeline stage
    wire operand_clk;
    wire product_clk;
    wire accumulate_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gclk        (operand_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (stage_valid[5]),
        .test_enable (scan_en),
        .gclk        (accumulate_clk)
    );

    wire [31:0] odd_sample = stage_zero[3] ? 32'd0 : odd_word;
    wire [31:0] even_sample = stage_zero[3] ? 32'd0 : even_word;
    wire        restart = stage_restart[4];
    wire [15:0] branch_re;
    wire [15:0] branch_im;
    wire [15:0] next_re;
    wire [15:0] next_im;

    chan_mac_lane u_lane0 (
        .operand_clk    (operand_clk),
        .product_clk    (product_clk),
        .accumulate_clk (accumulate_clk),
        .sample         (odd_sample[31:16]),
        .coef           (coef_word[15:0]),
        .restart        (restart),
        .result         (branch_re)
    );

    chan_mac_lane u_lane1 (
        .operand_clk    (operand_clk),
        .product_clk    (product_clk),
        .accumulate_clk (accumulate_clk),
        .sample         (odd_sample[15:0]),
        .coef           (coef_word[15:0]),
        .restart        (restart),
        .result         (branch_im)
    );

    chan_mac_lane u_lane2 (
        .operand_clk    (operand_clk),
        .product_clk    (product_clk),
        .accumulate_clk (accumulate_clk),
        .sample         (even_sample[31:16]),
        .coef           (coef_word[31:16]),
        .restart        (restart),
        .result         (next_re)
    );

    chan_mac_lane u_lane3 (
        .operand_clk    (operand_clk),
        .product_clk    (product_clk),
        .accumulate_clk (accumulate_clk),
        .sample         (even_sample[15:0]),
        .coef           (coef_word[31:16]),
        .restart        (restart),
        .result         (next_im)
    );

    // branch outputs v, held for the transform while the next frame accumulates
    wire         v_write = stage_valid[6] & stage_last[6];
    wire [63:0]  lane_results = {next_im, next_re, branch_im, branch_re};
    wire [255:0] group_results;
    wire [511:0] v_re_flat;
    wire [511:0] v_im_flat;

    genvar g;

    // the results reach a group of four pairs only in its write cycle, so the
    // inputs of the gated registers stay still while the lanes accumulate
    generate
        for (g = 0; g < 4; g = g + 1) begin : pair_group
            wire group_write = v_write & (stage_pair[6][3:2] == g);

            assign group_results[64 * g +: 64] = {64{group_write}} & lane_results;
        end
    endgenerate

    generate
        for (g = 0; g < 16; g = g + 1) begin : branch_pair
            wire       pair_clk;
            reg [15:0] first_re;
            reg [15:0] first_im;
            reg [15:0] second_re;
            reg [15:0] second_im;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (v_write & (stage_pair[6] == g)),
                .test_enable (scan_en),
                .gclk        (pair_clk)
            );

            always @(posedge pair_clk) begin
                {second_im, second_re, first_im, first_re} <= group_results[64 * (g / 4) +: 64];
            end

            assign v_re_flat[32 * g +: 32] = {second_re, first_re};
            assign v_im_flat[32 * g +: 32] = {second_im, first_im};
        end
    endgenerate

    reg fft_load;
    reg fft_odd;
    reg fft_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_load <= 1'b0;
        end else begin
            fft_load <= v_write & (stage_pair[6] == 4'd15);
        end
    end

    always @(posedge clk) begin
        fft_odd <= stage_odd[6];
        fft_first <= stage_first[6];
    end

    // transform
    chan_fft32 u_fft (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (fft_load),
        .load_odd   (fft_odd),
        .load_first (fft_first),
        .v_re       (v_re_flat),
        .v_im       (v_im_flat),
        .chan_valid (chan_valid),
        .chan_k     (chan_k),
        .chan_data  (chan_data),
        .chan_last  (chan_last),
        .chan_first (chan_first)
    );

endmodule
