module cfg_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fifo_valid,
    input  wire [33:0]  fifo_word,
    output wire         fifo_pop,
    input  wire         link_up,
    output wire         smp_valid,
    output wire [31:0]  smp_data,
    output wire         smp_align,
    input  wire         smp_ready,
    output wire         coef_valid,
    output wire [7:0]   coef_tap,
    output wire [15:0]  coef_value,
    input  wire         coef_take,
    output wire         coef_swap,
    input  wire         coef_idle,
    input  wire         mark_tick,
    input  wire [7:0]   busy,
    output wire [39:0]  act_channel,
    output wire [127:0] act_nco,
    output wire [47:0]  act_offset,
    output wire [15:0]  act_count,
    output wire [23:0]  act_reps,
    output wire [7:0]   act_format,
    output wire [119:0] act_threshold,
    output wire [23:0]  act_start,
    output wire [71:0]  act_cell,
    output wire [7:0]   timing_offset,
    output wire [7:0]   start_mask,
    output wire         skip_valid,
    output wire [7:0]   skip_mask,
    output wire [7:0]   skip_sfn,
    output wire         link_abort,
    output wire         mark_error,
    output wire         swap_error,
    output wire [14:0]  swap_error_count
);

    localparam [17:0] LAST_SAMPLE = 18'd153599;

    // word types
    wire is_packet = (fifo_word[33:32] == 2'd3);
    wire is_mark = (fifo_word[33:32] == 2'd2);

    reg aligned;

    // samples before the alignment mark are popped and dropped
    wire sample_out = fifo_valid & ~is_packet & (aligned | is_mark);
    wire take_sample = sample_out & smp_ready;

    assign fifo_pop = fifo_valid & (is_packet | ~(aligned | is_mark) | smp_ready);
    assign smp_valid = sample_out;
    assign smp_data = fifo_word[31:0];
    assign smp_align = sample_out & ~aligned;

    // link loss
    reg link_up_q;
    reg link_abort_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_up_q <= 1'b0;
            link_abort_q <= 1'b0;
        end else begin
            link_up_q <= link_up;
            link_abort_q <= link_up_q & ~link_up;
        end
    end

    assign link_abort = link_abort_q;

    // alignment and sample count
    reg [17:0] sample_count;
    reg        mark_error_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            mark_error_q <= 1'b0;
        end else begin
            mark_error_q <= take_sample & aligned & is_mark & (sample_count != 18'd0);
            if (link_abort_q) begin
                aligned <= 1'b0;
            end else if (take_sample) begin
                aligned <= 1'b1;
            end
        end
    end

    wire count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (take_sample & ~link_abort_q),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 18'd0;
        end else if (!aligned) begin
            sample_count <= 18'd1;
        end else if (sample_count == LAST_SAMPLE) begin
            sample_count <= 18'd0;
        end else begin
            sample_count <= sample_count + 18'd1;
        end
    end

    assign mark_error = mark_error_q;

    // frame boundary, in step with the packet register so that a mark follows
    // exactly the packets decoded before it; a frame without its mark ends at
    // the sample where the mark was due
    wire frame_boundary = take_sample & ~link_abort_q & (aligned ? (sample_count == 18'd0) : is_mark);

    reg mark_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_now <= 1'b0;
        end else begin
            mark_now <= frame_boundary;
        end
    end

    wire mark_act = mark_now & ~link_abort_q;

    // packet register
    reg        packet_valid;
    reg [7:0]  packet_address;
    reg [23:0] packet_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_valid <= 1'b0;
        end else begin
            packet_valid <= fifo_valid & is_packet;
        end
    end

    wire packet_clk;

    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (fifo_valid & is_packet),
        .test_enable (scan_en),
        .gclk        (packet_clk)
    );

    always @(posedge packet_clk) begin
        packet_address <= fifo_word[31:24];
        packet_value <= fifo_word[23:0];
    end

    // address decode
    wire carrier_write = packet_valid & ~packet_address[7] & ~packet_address[3];
    wire frame_write = packet_valid & (packet_address == 8'h80);
    wire swap_command = packet_valid & (packet_address == 8'h81);
    wire coef_write = packet_valid & (packet_address == 8'h82);
    wire offset_write = packet_valid & (packet_address == 8'h83);
    wire [2:0] register_select = packet_address[2:0];

    // the offset, frame, skip and swap registers change only with a packet, a
    // mark, a link abort or a waiting swap
    wire control_clk;
    reg  swap_wait;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (packet_valid | mark_now | link_abort_q | swap_wait),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    // timing offset
    reg [7:0] timing_offset_q;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_offset_q <= 8'hfe;
        end else if (offset_write) begin
            timing_offset_q <= packet_value[7:0];
        end
    end

    assign timing_offset = timing_offset_q;

    // frame number
    reg [9:0] frame_value;
    reg       frame_pending;
    reg [9:0] sfn_q;
    reg       sfn_valid_q;

    wire [9:0] sfn_next = frame_pending ? frame_value : sfn_q + 10'd1;
    wire       sfn_next_valid = frame_pending | sfn_valid_q;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_value <= 10'd0;
            frame_pending <= 1'b0;
            sfn_q <= 10'd0;
            sfn_valid_q <= 1'b0;
        end else if (link_abort_q) begin
            frame_pending <= 1'b0;
            sfn_valid_q <= 1'b0;
        end else begin
            if (mark_act & sfn_next_valid) begin
                sfn_q <= sfn_next;
                sfn_valid_q <= 1'b1;
                frame_pending <= 1'b0;
            end
            if (frame_write) begin
                frame_value <= packet_value[9:0];
                frame_pending <= 1'b1;
            end
        end
    end

    // frame number against the period
    wire [3:0] digit_sum = {2'd0, sfn_next[1:0]} + {2'd0, sfn_next[3:2]} + {2'd0, sfn_next[5:4]} + {2'd0, sfn_next[7:6]} + {2'd0, sfn_next[9:8]};
    wire [2:0] digit_sum_low = {1'b0, digit_sum[1:0]} + {1'b0, digit_sum[3:2]};
    wire       sfn_div3 = (digit_sum_low == 3'd0) | (digit_sum_low == 3'd3) | (digit_sum_low == 3'd6);

    wire [7:0] period_hits;

    assign period_hits[0] = (sfn_next[1:0] == 2'd0);
    assign period_hits[1] = (sfn_next[2:0] == 3'd0);
    assign period_hits[2] = (sfn_next[3:0] == 4'd0);
    assign period_hits[3] = (sfn_next[2:0] == 3'd0) & sfn_div3;
    assign period_hits[4] = (sfn_next[4:0] == 5'd0);
    assign period_hits[5] = (sfn_next[5:0] == 6'd0);
    assign period_hits[6] = (sfn_next[6:0] == 7'd0);
    assign period_hits[7] = (sfn_next[7:0] == 8'd0);

    // occasion check at the mark, on the settings that the mark leaves active
    wire [7:0] due;
    wire [7:0] start = {8{mark_act}} & due & ~busy;
    wire [7:0] skip = {8{mark_act}} & due & busy;

    assign start_mask = start;

    // carrier settings, shadow and active copies
    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : carrier
            wire shadow_clk;
            wire active_clk;

            clock_gate u_shadow_gate (
                .clk         (clk),
                .enable      (carrier_write & (packet_address[6:4] == c)),
                .test_enable (scan_en),
                .gclk        (shadow_clk)
            );

            clock_gate u_active_gate (
                .clk         (clk),
                .enable      (mark_act & ~busy[c]),
                .test_enable (scan_en),
                .gclk        (active_clk)
            );

            reg [4:0]  shadow_channel;
            reg [15:0] shadow_nco;
            reg [5:0]  shadow_offset;
            reg [1:0]  shadow_count;
            reg [2:0]  shadow_reps;
            reg        shadow_format;
            reg [14:0] shadow_threshold;
            reg [2:0]  shadow_period;
            reg [2:0]  shadow_start;
            reg [8:0]  shadow_cell;
            reg        shadow_enable;

            always @(posedge shadow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow_channel <= 5'd0;
                    shadow_nco <= 16'd0;
                    shadow_offset <= 6'd0;
                    shadow_count <= 2'd0;
                    shadow_reps <= 3'd0;
                    shadow_format <= 1'b0;
                    shadow_threshold <= 15'd0;
                    shadow_period <= 3'd0;
                    shadow_start <= 3'd0;
                    shadow_cell <= 9'd0;
                    shadow_enable <= 1'b0;
                end else begin
                    case (register_select)
                        3'd0: shadow_channel <= packet_value[4:0];
                        3'd1: shadow_nco <= packet_value[15:0];
                        3'd2: begin
                            shadow_offset <= packet_value[5:0];
                            shadow_count <= packet_value[9:8];
                        end
                        3'd3: begin
                            shadow_reps <= packet_value[2:0];
                            shadow_format <= packet_value[4];
                        end
                        3'd4: shadow_threshold <= packet_value[14:0];
                        3'd5: begin
                            shadow_period <= packet_value[2:0];
                            shadow_start <= packet_value[6:4];
                        end
                        3'd6: shadow_cell <= packet_value[8:0];
                        default: shadow_enable <= packet_value[0];
                    endcase
                end
            end

            reg [4:0]  active_channel;
            reg [15:0] active_nco;
            reg [5:0]  active_offset;
            reg [1:0]  active_count;
            reg [2:0]  active_reps;
            reg        active_format;
            reg [14:0] active_threshold;
            reg [2:0]  active_period;
            reg [2:0]  active_start;
            reg [8:0]  active_cell;
            reg        active_enable;

            always @(posedge active_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active_channel <= 5'd0;
                    active_nco <= 16'd0;
                    active_offset <= 6'd0;
                    active_count <= 2'd0;
                    active_reps <= 3'd0;
                    active_format <= 1'b0;
                    active_threshold <= 15'd0;
                    active_period <= 3'd0;
                    active_start <= 3'd0;
                    active_cell <= 9'd0;
                    active_enable <= 1'b0;
                end else begin
                    active_channel <= shadow_channel;
                    active_nco <= shadow_nco;
                    active_offset <= shadow_offset;
                    active_count <= shadow_count;
                    active_reps <= shadow_reps;
                    active_format <= shadow_format;
                    active_threshold <= shadow_threshold;
                    active_period <= shadow_period;
                    active_start <= shadow_start;
                    active_cell <= shadow_cell;
                    active_enable <= shadow_enable;
                end
            end

            // the shifter takes a mark's channel and NCO word at the frame tick,
            // where the NCO phase rule puts the change
            wire shift_clk;

            clock_gate u_shift_gate (
                .clk         (clk),
                .enable      (mark_tick),
                .test_enable (scan_en),
                .gclk        (shift_clk)
            );

            reg [4:0]  shift_channel;
            reg [15:0] shift_nco;

            always @(posedge shift_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shift_channel <= 5'd0;
                    shift_nco <= 16'd0;
                end else begin
                    shift_channel <= active_channel;
                    shift_nco <= active_nco;
                end
            end

            // settings that the mark leaves active
            wire [5:0] next_offset = busy[c] ? active_offset : shadow_offset;
            wire [1:0] next_count = busy[c] ? active_count : shadow_count;
            wire [2:0] next_period = busy[c] ? active_period : shadow_period;
            wire       next_enable = busy[c] ? active_enable : shadow_enable;

            reg [6:0] subcarrier_count;

            always @* begin
                case (next_count)
                    2'd0: subcarrier_count = 7'd12;
                    2'd1: subcarrier_count = 7'd24;
                    2'd2: subcarrier_count = 7'd36;
                    default: subcarrier_count = 7'd48;
                endcase
            end

            wire set_fits = ({1'b0, next_offset} + subcarrier_count) <= 7'd48;

            assign due[c] = next_enable & sfn_next_valid & period_hits[next_period] & set_fits;

            assign act_channel[c*5 +: 5] = shift_channel;
            assign act_nco[c*16 +: 16] = shift_nco;
            assign act_offset[c*6 +: 6] = active_offset;
            assign act_count[c*2 +: 2] = active_count;
            assign act_reps[c*3 +: 3] = active_reps;
            assign act_format[c] = active_format;
            assign act_threshold[c*15 +: 15] = active_threshold;
            assign act_start[c*3 +: 3] = active_start;
            assign act_cell[c*9 +: 9] = active_cell;
        end
    endgenerate

    // skipped occasions, one word per carrier in the mark's cycle
    reg       skip_valid_q;
    reg [7:0] skip_mask_q;
    reg [7:0] skip_sfn_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_valid_q <= 1'b0;
        end else begin
            skip_valid_q <= (skip != 8'd0);
        end
    end

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_mask_q <= 8'd0;
            skip_sfn_q <= 8'd0;
        end else if (mark_act) begin
            skip_mask_q <= skip;
            skip_sfn_q <= sfn_next[7:0];
        end
    end

    assign skip_valid = skip_valid_q;
    assign skip_mask = skip_mask_q;
    assign skip_sfn = skip_sfn_q;

    // coefficient write buffer
    wire [191:0] coef_entries;

    reg [2:0]  coef_write_pointer;
    reg [2:0]  coef_read_pointer;
    reg [3:0]  coef_used;
    reg [13:0] drop_count;
    reg [13:0] swap_drops;
    reg        swap_error_q;
    reg [13:0] swap_error_count_q;

    wire coef_empty = (coef_used == 4'd0);
    wire swap_now = swap_wait & coef_empty & coef_idle;

    // while a swap waits, the buffer holds only words of the load it makes live
    wire coef_push = coef_write & ~coef_used[3] & (~swap_wait | swap_now);
    wire coef_drop = coef_write & ~coef_push;
    wire coef_pop = coef_take & coef_valid;

    // a second swap can wait only once the first is carried out
    wire swap_accept = swap_command & (~swap_wait | swap_now);
    wire swap_refuse = swap_command & swap_wait & ~swap_now;

    wire [23:0] coef_head = coef_entries[24 * coef_read_pointer +: 24];

    assign coef_valid = ~coef_empty & coef_idle;
    assign coef_tap = coef_head[23:16];
    assign coef_value = coef_head[15:0];
    assign coef_swap = swap_now & (swap_drops == 14'd0);

    // one clock gate per entry, opened by every coefficient write to it
    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : coef_entry
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (coef_write & (coef_write_pointer == e)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            reg [23:0] value;

            always @(posedge entry_clk) begin
                if (coef_push) begin
                    value <= packet_value;
                end
            end

            assign coef_entries[24 * e +: 24] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_write_pointer <= 3'd0;
            coef_read_pointer <= 3'd0;
            coef_used <= 4'd0;
        end else begin
            if (coef_push) begin
                coef_write_pointer <= coef_write_pointer + 3'd1;
            end
            if (coef_pop) begin
                coef_read_pointer <= coef_read_pointer + 3'd1;
            end
            coef_used <= coef_used + {3'd0, coef_push} - {3'd0, coef_pop};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_error_q <= 1'b0;
        end else begin
            swap_error_q <= (swap_now & (swap_drops != 14'd0)) | swap_refuse;
        end
    end

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 14'd0;
            swap_wait <= 1'b0;
            swap_drops <= 14'd0;
            swap_error_count_q <= 14'd0;
        end else begin
            // the count of a load is taken and cleared by its swap
            if (swap_command) begin
                drop_count <= 14'd0;
            end else if (coef_drop & (drop_count != 14'h3fff)) begin
                drop_count <= drop_count + 14'd1;
            end

            if (swap_refuse) begin
                swap_error_count_q <= drop_count;
            end else if (swap_now) begin
                swap_error_count_q <= swap_drops;
            end

            if (swap_accept) begin
                swap_wait <= 1'b1;
                swap_drops <= drop_count;
            end else if (swap_now) begin
                swap_wait <= 1'b0;
            end
        end
    end

    assign swap_error = swap_error_q;
    assign swap_error_count = {1'b0, swap_error_count_q};

endmodule
