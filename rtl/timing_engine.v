module timing_engine #(
    parameter LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         link_abort,
    input  wire         eng_ready,
    input  wire [2:0]   eng_carrier,
    output wire         eng_take,
    output wire         eng_rd_req,
    output wire [10:0]  eng_rd_addr,
    input  wire         eng_rd_gnt,
    input  wire         eng_rd_valid,
    input  wire [63:0]  eng_rd_data,
    output wire         eng_done,
    output wire [2:0]   eng_done_carrier,
    input  wire [47:0]  act_offset,
    input  wire [15:0]  act_count,
    input  wire [7:0]   act_format,
    input  wire [119:0] act_threshold,
    input  wire [7:0]   timing_offset,
    output wire         det_valid,
    output wire [2:0]   det_carrier,
    output reg  [5:0]   det_code,
    output reg  [7:0]   det_bin,
    output reg  [14:0]  det_power,
    output wire         eop_valid,
    output wire [2:0]   eop_carrier,
    output wire [13:0]  eop_found
);

    localparam [2:0] WORDS = (LANES == 2) ? 3'd6 : 3'd3;
    localparam [5:0] BATCHES_PER_CODE = (LANES == 2) ? 6'd6 : 6'd12;

    // carrier settings, sampled when the carrier is taken
    reg [2:0]  carrier;
    reg [5:0]  offset;
    reg [1:0]  count;
    reg        format;
    reg [14:0] threshold;
    reg [7:0]  timing_k;

    // a carrier is taken only while the engine is idle
    reg running;

    wire take = eng_ready & ~running & ~link_abort;

    assign eng_take = take;

    wire [5:0] last_batch = ({4'd0, count} + 6'd1) * BATCHES_PER_CODE - 6'd1;
    wire [7:0] last_bin = format ? 8'd255 : 8'd63;

    // product reads
    reg        read_pending;
    reg [7:0]  read_addr;
    reg [2:0]  read_left;
    reg [5:0]  fetch_batch;
    reg        loaded;
    reg [2:0]  receive_word;

    wire grant = read_pending & eng_rd_gnt;
    wire receive = eng_rd_valid & running;
    wire receive_last = receive_word == WORDS - 3'd1;

    assign eng_rd_req = read_pending & ~link_abort;
    assign eng_rd_addr = {carrier, read_addr};

    // bin and term counters
    reg        issuing;
    reg [7:0]  bin;
    reg [1:0]  term;
    reg [7:0]  phase;
    reg [5:0]  issue_batch;

    wire batch_start = (bin == 8'd0) & (term == 2'd0);
    wire issue = issuing & (~batch_start | loaded);
    wire swap = issue & batch_start;
    wire bin_end = term == 2'd3;
    wire batch_end = bin_end & (bin == last_bin);
    wire batch_last = issue_batch == last_batch;
    wire fetch_more = fetch_batch != last_batch;

    wire settings_clk;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier <= 3'd0;
            offset <= 6'd0;
            count <= 2'd0;
            format <= 1'b0;
            threshold <= 15'd0;
            timing_k <= 8'd0;
        end else begin
            carrier <= eng_carrier;
            offset <= act_offset[eng_carrier * 6 +: 6];
            count <= act_count[eng_carrier * 2 +: 2];
            format <= act_format[eng_carrier];
            threshold <= act_threshold[eng_carrier * 15 +: 15];
            timing_k <= timing_offset;
        end
    end

    // read and issue counters, clocked while a carrier is in work
    wire control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (take | link_abort | running | read_pending | issuing),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_addr <= 8'd0;
            read_left <= 3'd0;
            fetch_batch <= 6'd0;
            loaded <= 1'b0;
            receive_word <= 3'd0;
        end else if (link_abort) begin
            read_pending <= 1'b0;
            loaded <= 1'b0;
            receive_word <= 3'd0;
        end else if (take) begin
            read_pending <= 1'b1;
            read_addr <= 8'd112;
            read_left <= WORDS;
            fetch_batch <= 6'd0;
            loaded <= 1'b0;
            receive_word <= 3'd0;
        end else begin
            if (grant)
                read_addr <= read_addr + 8'd1;

            if (swap && fetch_more) begin
                read_pending <= 1'b1;
                read_left <= WORDS;
                fetch_batch <= fetch_batch + 6'd1;
            end else if (grant) begin
                read_pending <= read_left != 3'd1;
                read_left <= read_left - 3'd1;
            end

            if (swap)
                loaded <= 1'b0;
            else if (receive && receive_last)
                loaded <= 1'b1;

            if (receive)
                receive_word <= receive_last ? 3'd0 : receive_word + 3'd1;
        end
    end

    // a batch is LANES candidates; its first term waits for the prefetched records
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            bin <= 8'd0;
            term <= 2'd0;
            phase <= 8'd0;
            issue_batch <= 6'd0;
        end else if (link_abort) begin
            issuing <= 1'b0;
        end else if (take) begin
            issuing <= 1'b1;
            bin <= 8'd0;
            term <= 2'd0;
            phase <= timing_offset;
            issue_batch <= 6'd0;
        end else if (issue) begin
            term <= term + 2'd1;
            if (batch_end) begin
                bin <= 8'd0;
                phase <= timing_k;
                issue_batch <= issue_batch + 6'd1;
                issuing <= ~batch_last;
            end else if (bin_end) begin
                bin <= bin + 8'd1;
                phase <= phase + 8'd1;
            end
        end
    end

    // A new term, bin or phase reaches the last stage flag five shifts after
    // it was set, and the twiddle two cycles after, so the gate stays open
    // until then. The flags hold in link_abort like the stages they follow,
    // and reset sets them all to let the reset values settle as well.
    reg [4:0] stage_live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_live <= 5'h1f;
        else if (!link_abort)
            stage_live <= {stage_live[3:0], take | issue};
    end

    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_live != 5'd0),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    // twiddle index b + K for the one-hop pair, 6 (b + K) for the six-hop pair
    wire [7:0] phase_six = {phase[5:0], 2'b00} + {phase[6:0], 1'b0};
    wire [7:0] index_next = term[1] ? phase_six : phase;

    reg [7:0] twiddle_index;

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n)
            twiddle_index <= 8'd0;
        else
            twiddle_index <= index_next;
    end

    wire [15:0] rom_cos;
    wire [15:0] rom_sin;

    twiddle_rom u_rom (
        .index (twiddle_index),
        .cos   (rom_cos),
        .sin   (rom_sin)
    );

    reg [15:0] twiddle_cos;
    reg [15:0] twiddle_sin;

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_cos <= 16'd0;
            twiddle_sin <= 16'd0;
        end else begin
            twiddle_cos <= rom_cos;
            twiddle_sin <= rom_sin;
        end
    end

    // stage flags: index, twiddle, first and second multiply stage, accumulator
    reg [4:0] stage_valid;
    reg [9:0] stage_term;
    reg [4:0] stage_first_bin;
    reg [4:0] stage_last_bin;
    reg [4:0] stage_last_batch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 5'd0;
        else if (link_abort)
            stage_valid <= 5'd0;
        else
            stage_valid <= {stage_valid[3:0], issue};
    end

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_term <= 10'd0;
            stage_first_bin <= 5'd0;
            stage_last_bin <= 5'd0;
            stage_last_batch <= 5'd0;
        end else if (!link_abort) begin
            stage_term <= {stage_term[7:0], term};
            stage_first_bin <= {stage_first_bin[3:0], bin == 8'd0};
            stage_last_bin <= {stage_last_bin[3:0], bin == last_bin};
            stage_last_batch <= {stage_last_batch[3:0], batch_last};
        end
    end

    wire [1:0] term_select = stage_term[1:0];
    wire       acc_first = ~stage_term[7];
    wire       sum_load = stage_valid[4] & (stage_term[9:8] == 2'd3);

    // bin flags, held from the sum to the compare
    reg       sum_valid;
    reg [2:0] energy_valid;
    reg       bin_first;
    reg       bin_last;
    reg       bin_last_batch;
    reg [7:0] compare_bin;

    wire energy_first = energy_valid[0];
    wire compare_valid = energy_valid[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            energy_valid <= 3'd0;
        end else if (link_abort) begin
            sum_valid <= 1'b0;
            energy_valid <= 3'd0;
        end else begin
            sum_valid <= sum_load;
            energy_valid <= {energy_valid[1:0], sum_valid};
        end
    end

    wire bin_clk;

    clock_gate u_bin_gate (
        .clk         (clk),
        .enable      ((sum_load | compare_valid | take) & ~link_abort),
        .test_enable (scan_en),
        .gclk        (bin_clk)
    );

    always @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_first <= 1'b0;
            bin_last <= 1'b0;
            bin_last_batch <= 1'b0;
            compare_bin <= 8'd0;
        end else begin
            if (sum_load) begin
                bin_first <= stage_first_bin[4];
                bin_last <= stage_last_bin[4];
                bin_last_batch <= stage_last_batch[4];
            end

            if (take)
                compare_bin <= 8'd0;
            else if (compare_valid)
                compare_bin <= bin_last ? 8'd0 : compare_bin + 8'd1;
        end
    end

    // lanes
    wire [15 * LANES - 1:0] lane_power;
    wire [8 * LANES - 1:0]  lane_bin;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam [2:0] FIRST_WORD = 3 * lane;

            wire [2:0] lane_write;

            assign lane_write[0] = receive & (receive_word == FIRST_WORD);
            assign lane_write[1] = receive & (receive_word == FIRST_WORD + 3'd1);
            assign lane_write[2] = receive & (receive_word == FIRST_WORD + 3'd2);

            eng_lane u_lane (
                .clk           (clk),
                .scan_en       (scan_en),
                .enable        (running),
                .word_write    (lane_write),
                .word_data     (eng_rd_data),
                .swap          (swap),
                .term_select   (term_select),
                .twiddle_cos   (twiddle_cos),
                .twiddle_sin   (twiddle_sin),
                .acc_first     (acc_first),
                .sum_load      (sum_load),
                .square_first  (sum_valid),
                .energy_first  (energy_first),
                .compare_valid (compare_valid),
                .compare_first (bin_first),
                .compare_bin   (compare_bin),
                .best_power    (lane_power[15 * lane +: 15]),
                .best_bin      (lane_bin[8 * lane +: 8])
            );
        end
    endgenerate

    // results leave one lane a cycle, lane 0 first, once the lanes have formed the power
    reg [1:0] result_valid;
    reg       result_last_batch;

    wire result_ready = result_valid[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 2'd0;
            result_last_batch <= 1'b0;
        end else if (link_abort) begin
            result_valid <= 2'd0;
        end else begin
            result_valid <= {result_valid[0], compare_valid & bin_last};
            if (compare_valid && bin_last)
                result_last_batch <= bin_last_batch;
        end
    end

    wire        emit;
    wire        emit_final;
    wire [14:0] pick_power;
    wire [7:0]  pick_bin;

    generate
        if (LANES == 2) begin : pair
            reg emit_second;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    emit_second <= 1'b0;
                else if (link_abort)
                    emit_second <= 1'b0;
                else
                    emit_second <= result_ready;
            end

            assign emit = result_ready | emit_second;
            assign emit_final = emit_second;
            assign pick_power = emit_second ? lane_power[29:15] : lane_power[14:0];
            assign pick_bin = emit_second ? lane_bin[15:8] : lane_bin[7:0];
        end else begin : single
            assign emit = result_ready;
            assign emit_final = result_ready;
            assign pick_power = lane_power[14:0];
            assign pick_bin = lane_bin[7:0];
        end
    endgenerate

    // the power format orders like an unsigned number
    wire detected = pick_power >= threshold;

    // detection and end-of-period words
    reg       det_pending;
    reg       finish;
    reg       eop_pending;
    reg [5:0] candidate;
    reg [5:0] found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            det_pending <= 1'b0;
            finish <= 1'b0;
            eop_pending <= 1'b0;
        end else if (link_abort) begin
            running <= 1'b0;
            det_pending <= 1'b0;
            finish <= 1'b0;
            eop_pending <= 1'b0;
        end else begin
            det_pending <= emit & detected;
            finish <= emit_final & result_last_batch;
            eop_pending <= finish;

            if (take)
                running <= 1'b1;
            else if (finish)
                running <= 1'b0;
        end
    end

    wire result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      ((take | emit) & ~link_abort),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 6'd0;
            found <= 6'd0;
            det_code <= 6'd0;
            det_bin <= 8'd0;
            det_power <= 15'd0;
        end else begin
            if (take) begin
                candidate <= 6'd0;
                found <= 6'd0;
            end else if (emit) begin
                candidate <= candidate + 6'd1;
                if (detected)
                    found <= found + 6'd1;
            end

            if (emit) begin
                det_code <= offset + candidate;
                det_bin <= pick_bin;
                det_power <= pick_power;
            end
        end
    end

    // a word that meets link_abort is withheld
    assign det_valid = det_pending & ~link_abort;
    assign det_carrier = carrier;
    assign eop_valid = eop_pending & ~link_abort;
    assign eop_carrier = carrier;
    assign eop_found = {8'd0, found};
    assign eng_done = eop_valid;
    assign eng_done_carrier = carrier;

endmodule
