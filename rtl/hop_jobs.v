module hop_jobs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        group_done,
    input  wire [2:0]  group_carrier,
    input  wire [79:0] group_flat,
    input  wire [47:0] act_offset,
    input  wire [15:0] act_count,
    input  wire [23:0] act_reps,
    input  wire [71:0] act_cell,
    output reg         job_req,
    output reg         job_we,
    output wire [1:0]  job_bank,
    output reg  [8:0]  job_addr,
    output reg  [63:0] job_wdata,
    output reg  [3:0]  job_lanes,
    input  wire        job_gnt,
    input  wire        job_rvalid,
    input  wire [63:0] job_rdata,
    output wire        eng_ready,
    output wire [2:0]  eng_carrier,
    input  wire        eng_take
);

    localparam IDLE    = 3'd0;
    localparam START   = 3'd1;
    localparam DFT     = 3'd2;
    localparam PATTERN = 3'd3;
    localparam READ    = 3'd4;
    localparam WAIT    = 3'd5;
    localparam WRITE   = 3'd6;

    reg [2:0] state;

    // groups whose symbol sums are complete, in order of completion
    wire       job_empty;
    wire [2:0] job_head;
    wire       job_pop = (state == IDLE) & ~job_empty & ~job_req & ~clear;

    hop_fifo #(
        .WIDTH      (3),
        .DEPTH_LOG2 (3)
    ) u_jobs (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (clear),
        .push      (group_done),
        .push_data (group_carrier),
        .pop       (job_pop),
        .empty     (job_empty),
        .head      (job_head)
    );

    // job carrier, group and settings
    reg [2:0] carrier;
    reg [9:0] group_index;

    wire [5:0] offset = act_offset[carrier*6 +: 6];
    wire [1:0] count_code = act_count[carrier*2 +: 2];
    wire [2:0] reps = act_reps[carrier*3 +: 3];
    wire [8:0] cell_identity = act_cell[carrier*9 +: 9];
    wire [9:0] carrier_group = group_flat[carrier*10 +: 10];

    wire [5:0] last_subcarrier = {count_code, 3'd0} + {1'b0, count_code, 2'd0} + 6'd11;
    wire [5:0] subcarrier_count = last_subcarrier + 6'd1;
    wire [9:0] last_group = (10'd4 << reps) - 10'd1;
    wire       parity = group_index[0];
    wire       first_repetition = (group_index[9:2] == 8'd0);
    wire [1:0] pair = group_index[1:0] - 2'd1;

    assign job_bank = carrier[2:1];

    // request register, held until granted
    wire slot_free = ~job_req | job_gnt;
    wire read_granted = job_req & job_gnt & ~job_we;

    // transform: reads, sample feed and tone values
    reg [4:0]  read_word;
    reg [5:0]  read_bin;
    reg        reads_done;
    reg [5:0]  feed_count;
    reg [5:0]  feed_step;
    reg [5:0]  feed_phase;
    reg        odd_pending;
    reg [31:0] odd_sample;
    reg [5:0]  out_bin;
    reg        tone_pending;
    reg [5:0]  tone_bin;
    reg [31:0] tone_value;

    wire dft_out_valid;
    wire [38:0] dft_out_re;
    wire [38:0] dft_out_im;

    // sat16(sum >>> 18)
    function [15:0] tone_sat;
        input [20:0] value;
        begin
            if (!value[20] & (|value[19:15]))
                tone_sat = 16'h7fff;
            else if (value[20] & ~(&value[19:15]))
                tone_sat = 16'h8000;
            else
                tone_sat = value[15:0];
        end
    endfunction

    wire transform = (state == DFT);
    wire last_read = (read_word == 5'd31) & (read_bin == last_subcarrier);
    wire transform_done = (out_bin == subcarrier_count) & ~tone_pending & slot_free;

    // products: reads, operands and record writes
    reg [5:0]  candidate;
    reg [3:0]  candidate_low;
    reg [1:0]  candidate_high;
    reg [7:0]  record;
    reg [2:0]  issue_count;
    reg [2:0]  return_count;
    reg [31:0] tone_earlier;
    reg        product_ready;
    reg [1:0]  write_index;
    reg        pattern_start;
    reg        ready_push;

    wire       pattern_done;
    wire [3:0] tone_first;
    wire [3:0] tone_second;
    wire [1:0] term;
    wire [63:0] record_data;
    wire [3:0]  record_lanes;

    wire [2:0] read_count = first_repetition ? 3'd2 : 3'd5;
    wire [7:0] tone_row = 8'd64 + {2'd0, candidate_high, 4'd0} - {3'd0, candidate_high, 2'd0};
    wire       product_phase = (state == READ) | (state == WAIT);
    wire       record_word = product_phase & job_rvalid & (return_count >= 3'd2);
    wire       feed_product = product_phase & job_rvalid & (return_count == 3'd1);
    wire       all_returned = (return_count == read_count);
    wire       update = (state == WAIT) & all_returned & product_ready;
    wire       last_candidate = (candidate == last_subcarrier);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            job_req <= 1'b0;
            tone_pending <= 1'b0;
            odd_pending <= 1'b0;
            product_ready <= 1'b0;
            pattern_start <= 1'b0;
            ready_push <= 1'b0;
        end else if (clear) begin
            state <= IDLE;
            job_req <= 1'b0;
            tone_pending <= 1'b0;
            odd_pending <= 1'b0;
            product_ready <= 1'b0;
            pattern_start <= 1'b0;
            ready_push <= 1'b0;
        end else begin
            pattern_start <= 1'b0;
            ready_push <= 1'b0;
            if (slot_free)
                job_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (job_pop)
                        state <= START;
                end
                START: begin
                    state <= DFT;
                end
                DFT: begin
                    if (slot_free) begin
                        if (tone_pending) begin
                            job_req <= 1'b1;
                            tone_pending <= 1'b0;
                        end else if (!reads_done & !read_granted) begin
                            job_req <= 1'b1;
                        end
                    end
                    if (dft_out_valid)
                        tone_pending <= 1'b1;
                    odd_pending <= job_rvalid;
                    if (transform_done) begin
                        if (group_index[1:0] == 2'd0) begin
                            state <= IDLE;
                        end else begin
                            pattern_start <= 1'b1;
                            state <= PATTERN;
                        end
                    end
                end
                PATTERN: begin
                    product_ready <= 1'b0;
                    if (pattern_done)
                        state <= READ;
                end
                READ: begin
                    if (slot_free) begin
                        job_req <= 1'b1;
                        if (issue_count == read_count - 3'd1)
                            state <= WAIT;
                    end
                    if (dft_out_valid)
                        product_ready <= 1'b1;
                end
                WAIT: begin
                    if (dft_out_valid)
                        product_ready <= 1'b1;
                    if (update)
                        state <= WRITE;
                end
                default: begin
                    product_ready <= 1'b0;
                    if (slot_free) begin
                        job_req <= 1'b1;
                        if (write_index == 2'd2) begin
                            if (last_candidate) begin
                                ready_push <= (group_index == last_group);
                                state <= IDLE;
                            end else begin
                                state <= READ;
                            end
                        end
                    end
                end
            endcase
        end
    end

    // request fields and counters, clocked while a job runs
    wire job_clk;

    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_pop | (state != IDLE)),
        .test_enable (scan_en),
        .gclk        (job_clk)
    );

    always @(posedge job_clk) begin
        case (state)
            IDLE: begin
                if (job_pop)
                    carrier <= job_head;
            end
            START: begin
                group_index <= carrier_group - 10'd1;
                read_word <= 5'd0;
                read_bin <= 6'd0;
                reads_done <= 1'b0;
                feed_count <= 6'd0;
                feed_step <= offset + 6'd40;
                feed_phase <= 6'd0;
                out_bin <= 6'd0;
            end
            DFT: begin
                if (slot_free) begin
                    if (tone_pending) begin
                        job_we <= 1'b1;
                        job_addr <= {carrier[0], 2'b01, tone_bin};
                    end else if (!reads_done & !read_granted) begin
                        job_we <= 1'b0;
                        job_addr <= {carrier[0], 2'b00, parity, read_word};
                        read_word <= read_word + 5'd1;
                        if (read_word == 5'd31)
                            read_bin <= read_bin + 6'd1;
                        if (last_read)
                            reads_done <= 1'b1;
                    end
                end
                if (job_rvalid) begin
                    feed_count <= feed_count + 6'd1;
                    feed_phase <= feed_phase + feed_step;
                end else if (odd_pending) begin
                    feed_count <= feed_count + 6'd1;
                    if (feed_count == 6'd63) begin
                        feed_phase <= 6'd0;
                        feed_step <= feed_step + 6'd1;
                    end else begin
                        feed_phase <= feed_phase + feed_step;
                    end
                end
                if (dft_out_valid)
                    out_bin <= out_bin + 6'd1;
            end
            PATTERN: begin
                candidate <= 6'd0;
                candidate_low <= 4'd0;
                candidate_high <= 2'd0;
                record <= 8'd112;
                issue_count <= 3'd0;
                return_count <= 3'd0;
            end
            READ: begin
                if (slot_free) begin
                    job_we <= 1'b0;
                    issue_count <= issue_count + 3'd1;
                    case (issue_count)
                        3'd0: job_addr <= {carrier[0], tone_row + {4'd0, tone_first}};
                        3'd1: job_addr <= {carrier[0], tone_row + {4'd0, tone_second}};
                        default: job_addr <= {carrier[0], record + {5'd0, issue_count} - 8'd2};
                    endcase
                end
            end
            WAIT: begin
                write_index <= 2'd0;
            end
            default: begin
                if (slot_free) begin
                    job_we <= 1'b1;
                    job_addr <= {carrier[0], record + {6'd0, write_index}};
                    write_index <= write_index + 2'd1;
                    if (write_index == 2'd2) begin
                        candidate <= candidate + 6'd1;
                        record <= record + 8'd3;
                        issue_count <= 3'd0;
                        return_count <= 3'd0;
                        if (candidate_low == 4'd11) begin
                            candidate_low <= 4'd0;
                            candidate_high <= candidate_high + 2'd1;
                        end else begin
                            candidate_low <= candidate_low + 4'd1;
                        end
                    end
                end
            end
        endcase
        if (product_phase & job_rvalid)
            return_count <= return_count + 3'd1;
    end

    // write data of tone and record writes
    // the unused state code 7 falls into the WRITE branch of the case above, so it counts as WRITE here too
    wire write_state = state[2] & state[1];
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((transform & tone_pending) | write_state),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk) begin
        if (slot_free) begin
            if (write_state) begin
                job_wdata <= record_data;
                job_lanes <= record_lanes;
            end else begin
                job_wdata <= {tone_value, tone_value};
                job_lanes <= parity ? 4'b1100 : 4'b0011;
            end
        end
    end

    // odd sample of a transform read
    wire sample_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (transform & job_rvalid),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    always @(posedge sample_clk) begin
        odd_sample <= job_rdata[63:32];
    end

    // tone value of a transform output
    wire tone_clk;

    clock_gate u_tone_gate (
        .clk         (clk),
        .enable      (transform & dft_out_valid),
        .test_enable (scan_en),
        .gclk        (tone_clk)
    );

    always @(posedge tone_clk) begin
        tone_value <= {tone_sat(dft_out_re[38:18]), tone_sat(dft_out_im[38:18])};
        tone_bin <= out_bin;
    end

    // earlier tone of a product, the first read that returns
    wire earlier_clk;

    clock_gate u_earlier_gate (
        .clk         (clk),
        .enable      (product_phase & job_rvalid & (return_count == 3'd0)),
        .test_enable (scan_en),
        .gclk        (earlier_clk)
    );

    always @(posedge earlier_clk) begin
        tone_earlier <= parity ? job_rdata[31:0] : job_rdata[63:32];
    end

    // multiply-accumulate datapath
    reg active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            active <= 1'b0;
        else
            active <= (state != IDLE) & ~clear;
    end

    wire        feed_sample = transform & (job_rvalid | odd_pending);
    wire [31:0] sample = job_rvalid ? job_rdata[31:0] : odd_sample;
    wire [31:0] tone_later = parity ? job_rdata[63:32] : job_rdata[31:0];

    hop_dft u_dft (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .active        (active),
        .in_valid      (feed_sample | feed_product),
        .in_first      (transform ? (job_rvalid & (feed_count == 6'd0)) : 1'b1),
        .in_last       (transform ? (~job_rvalid & (feed_count == 6'd63)) : 1'b1),
        .in_a          (transform ? sample : tone_later),
        .in_b          (tone_earlier),
        .use_twiddle   (transform),
        .twiddle_phase (feed_phase),
        .out_valid     (dft_out_valid),
        .out_re        (dft_out_re),
        .out_im        (dft_out_im)
    );

    // hop pattern of the repetition
    hop_pattern u_pattern (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .clear         (clear),
        .start         (pattern_start),
        .cell_identity          (cell_identity),
        .repetition    (group_index[8:2]),
        .done          (pattern_done),
        .candidate_low (candidate_low),
        .pair          (pair),
        .tone_first    (tone_first),
        .tone_second   (tone_second),
        .term          (term)
    );

    // term update of the candidate's record
    hop_products u_products (
        .clk              (clk),
        .scan_en          (scan_en),
        .term             (term),
        .first_repetition (first_repetition),
        .reps             (reps),
        .word_valid       (record_word),
        .word_index       (return_count[1:0] - 2'd2),
        .word_data        (job_rdata),
        .product_valid    (dft_out_valid & ~transform),
        .product_re       (dft_out_re[32:0]),
        .product_im       (dft_out_im[32:0]),
        .update           (update),
        .write_index      (write_index),
        .write_data       (record_data),
        .write_lanes      (record_lanes)
    );

    // carriers whose last products are written, towards the engine
    wire ready_empty;

    hop_fifo #(
        .WIDTH      (3),
        .DEPTH_LOG2 (3)
    ) u_ready (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (clear),
        .push      (ready_push),
        .push_data (carrier),
        .pop       (eng_take & ~ready_empty),
        .empty     (ready_empty),
        .head      (eng_carrier)
    );

    assign eng_ready = ~ready_empty;

endmodule
