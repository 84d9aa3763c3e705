module hop_schedule (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         dec_valid,
    input  wire [2:0]   dec_carrier,
    input  wire [31:0]  dec_data,
    input  wire         dec_first,
    input  wire [23:0]  act_reps,
    input  wire [7:0]   act_format,
    input  wire [23:0]  act_start,
    input  wire [7:0]   start_mask,
    input  wire         link_abort,
    input  wire         eng_done,
    input  wire [2:0]   eng_done_carrier,
    output wire         mark_tick,
    output reg  [7:0]   busy,
    output reg          abort_valid,
    output reg  [7:0]   abort_mask,
    output reg          sample_push,
    output wire [2:0]   sample_carrier,
    output wire [5:0]   sample_word,
    output wire         sample_half,
    output wire         sample_first,
    output wire         sample_last,
    output wire [25:0]  sample_value,
    output wire [79:0]  group_flat
);

    localparam IDLE  = 2'd0;
    localparam WAIT  = 2'd1;
    localparam GROUP = 2'd2;

    integer i;

    // input registers, with the sample already taken >>> 3
    reg        in_valid;
    reg [2:0]  in_carrier;
    reg [25:0] in_value;
    reg        in_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= dec_valid & ~link_abort;
    end

    wire input_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (dec_valid),
        .test_enable (scan_en),
        .gclk        (input_clk)
    );

    always @(posedge input_clk) begin
        in_carrier <= dec_carrier;
        in_value <= {dec_data[31:19], dec_data[15:3]};
        in_first <= dec_first;
    end

    // decimated sample count within the radio frame
    reg        counting;
    reg [11:0] frame_position;

    wire carrier0 = in_valid & (in_carrier == 3'd0);
    wire aligned_sample = in_valid & (in_first | counting);

    assign mark_tick = carrier0 & ~link_abort & (in_first | (counting & (frame_position == 12'd0)));

    wire frame_clk;

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (carrier0 | link_abort),
        .test_enable (scan_en),
        .gclk        (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 1'b0;
            frame_position <= 12'd0;
        end else if (link_abort) begin
            counting <= 1'b0;
        end else if (carrier0) begin
            if (in_first) begin
                counting <= 1'b1;
                frame_position <= 12'd1;
            end else if (frame_position == 12'd2399) begin
                frame_position <= 12'd0;
            end else begin
                frame_position <= frame_position + 12'd1;
            end
        end
    end

    // two cycles of delay, so that the settings and frame number of the mark are valid
    reg        delay_valid;
    reg [2:0]  delay_carrier;
    reg [25:0] delay_value;
    reg        delay_mark;
    reg        work_valid;
    reg [2:0]  work_carrier;
    reg [25:0] work_value;
    reg        work_mark;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 1'b0;
            work_valid <= 1'b0;
        end else if (link_abort) begin
            delay_valid <= 1'b0;
            work_valid <= 1'b0;
        end else begin
            delay_valid <= aligned_sample;
            work_valid <= delay_valid;
        end
    end

    // Each stage loads only with a sample. Its fields are stale while its valid is low,
    // and nothing reads them then.
    wire delay_clk;
    wire work_clk;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (aligned_sample),
        .test_enable (scan_en),
        .gclk        (delay_clk)
    );

    clock_gate u_work_gate (
        .clk         (clk),
        .enable      (delay_valid),
        .test_enable (scan_en),
        .gclk        (work_clk)
    );

    always @(posedge delay_clk) begin
        delay_carrier <= in_carrier;
        delay_value <= in_value;
        delay_mark <= mark_tick;
    end

    always @(posedge work_clk) begin
        work_carrier <= delay_carrier;
        work_value <= delay_value;
        work_mark <= delay_mark;
    end

    // carriers 1 to 7 follow carrier 0 within each sample period
    reg mark_period;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mark_period <= 1'b0;
        else if (work_valid & (work_carrier == 3'd0))
            mark_period <= work_mark;
    end

    wire is_mark = (work_carrier == 3'd0) ? work_mark : mark_period;

    // settings of the carrier
    wire [2:0] c = work_carrier;
    wire [2:0] reps = act_reps[c*3 +: 3];
    wire       format = act_format[c];
    wire [2:0] start_code = act_start[c*3 +: 3];

    // occasions that the mark started in link order begin their schedule at
    // the mark's own decimated sample
    reg [7:0] start_pending;

    wire start = work_valid & ~link_abort & is_mark & start_pending[c];
    wire [7:0] start_taken = start ? (8'd1 << c) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_pending <= 8'd0;
        else if (link_abort)
            start_pending <= 8'd0;
        else
            start_pending <= (start_pending | start_mask) & ~start_taken;
    end

    // per-carrier group schedule
    reg [1:0]  state [0:7];
    reg [17:0] count [0:7];
    reg [9:0]  group [0:7];

    wire [1:0]  carrier_state = state[c];
    wire [17:0] carrier_count = count[c];
    wire [9:0]  carrier_group = group[c];

    wire [8:0] position = carrier_count[8:0];
    wire [8:0] last_position = format ? 9'd383 : 9'd335;
    wire [8:0] prefix = format ? 9'd64 : 9'd16;
    wire [8:0] symbol_position = position - prefix;
    wire       in_symbols = (position >= prefix);
    wire       group_end = (position == last_position);
    wire [9:0] last_group = (10'd4 << reps) - 10'd1;
    wire       occasion_end = (carrier_group == last_group);
    wire       gap_next = (carrier_group[7:0] == 8'd255);
    wire [17:0] wait_samples = (18'd1920 << start_code) + 18'd2;

    reg [1:0]  next_state;
    reg [17:0] next_count;
    reg [9:0]  next_group;

    always @* begin
        next_state = carrier_state;
        next_count = carrier_count;
        next_group = carrier_group;
        sample_push = 1'b0;
        if (start) begin
            next_state = WAIT;
            next_count = wait_samples;
            next_group = 10'd0;
        end else if (carrier_state == WAIT) begin
            if (carrier_count == 18'd0) begin
                next_state = GROUP;
                next_count = 18'd1;
            end else begin
                next_count = carrier_count - 18'd1;
            end
        end else if (carrier_state == GROUP) begin
            sample_push = work_valid & ~link_abort & in_symbols;
            if (group_end) begin
                next_group = carrier_group + 10'd1;
                if (occasion_end) begin
                    next_state = IDLE;
                end else if (gap_next) begin
                    next_state = WAIT;
                    next_count = 18'd9600;
                end else begin
                    next_count = 18'd0;
                end
            end else begin
                next_count = carrier_count + 18'd1;
            end
        end
    end

    wire schedule_clk;

    clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (work_valid | link_abort),
        .test_enable (scan_en),
        .gclk        (schedule_clk)
    );

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1)
                state[i] <= IDLE;
        end else if (link_abort) begin
            for (i = 0; i < 8; i = i + 1)
                state[i] <= IDLE;
        end else if (work_valid) begin
            state[c] <= next_state;
        end
    end

    always @(posedge schedule_clk) begin
        if (work_valid) begin
            count[c] <= next_count;
            group[c] <= next_group;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : flatten
            assign group_flat[k*10 +: 10] = group[k];
        end
    endgenerate

    // symbol sample towards the sums
    assign sample_carrier = c;
    assign sample_word = {carrier_group[0], symbol_position[5:1]};
    assign sample_half = symbol_position[0];
    assign sample_first = (symbol_position[8:6] == 3'd0);
    assign sample_last = group_end;
    assign sample_value = work_value;

    // busy flags and status events
    wire [7:0] done_mask = eng_done ? (8'd1 << eng_done_carrier) : 8'd0;

    // flags and event fields change only with a mark, an engine completion or an abort
    wire status_clk;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      ((start_mask != 8'd0) | eng_done | link_abort),
        .test_enable (scan_en),
        .gclk        (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 8'd0;
        else if (link_abort)
            busy <= 8'd0;
        else
            busy <= (busy & ~done_mask) | start_mask;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            abort_valid <= 1'b0;
        else
            abort_valid <= link_abort;
    end

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n)
            abort_mask <= 8'd0;
        else if (link_abort)
            abort_mask <= busy & ~done_mask;
    end

endmodule
