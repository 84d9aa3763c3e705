module report_fmt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        det_valid,
    input  wire [2:0]  det_carrier,
    input  wire [5:0]  det_code,
    input  wire [7:0]  det_bin,
    input  wire [14:0] det_power,
    input  wire        eop_valid,
    input  wire [2:0]  eop_carrier,
    input  wire [13:0] eop_found,
    input  wire        abort_valid,
    input  wire [7:0]  abort_mask,
    input  wire        skip_valid,
    input  wire [7:0]  skip_mask,
    input  wire [7:0]  skip_sfn,
    input  wire        mark_error,
    input  wire        swap_error,
    input  wire [14:0] swap_error_count,
    input  wire        overrun,
    output wire [31:0] rpt_data,
    output wire        rpt_valid,
    input  wire        rpt_ready
);

    reg [3:0] fifo_used;

    // the fifo takes a word only when it has room before this cycle's pop,
    // which keeps rpt_ready off the arbitration path
    wire fifo_room = ~fifo_used[3];

    // waiting detection
    reg        waiting_valid;
    reg [31:0] waiting_word;

    wire [2:0] waiting_carrier = waiting_word[31:29];

    // arbitration: global slot, carrier slots in ascending order, then the
    // waiting detection; a carrier's slot waits behind its own detection
    reg        global_valid;
    wire [7:0] slot_valid;

    wire [7:0] slot_ready = slot_valid & ~({8{waiting_valid}} & (8'd1 << waiting_carrier));
    wire [7:0] slot_first = slot_ready & (~slot_ready + 8'd1);
    wire       global_leave = fifo_room & global_valid;
    wire [7:0] slot_leave = {8{fifo_room & ~global_valid}} & slot_first;
    wire       waiting_leave = fifo_room & ~global_valid & (slot_ready == 8'd0) & waiting_valid;

    wire waiting_free = ~waiting_valid | waiting_leave;
    wire det_take = det_valid & waiting_free;
    wire det_drop = det_valid & ~waiting_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_valid <= 1'b0;
        end else if (det_take) begin
            waiting_valid <= 1'b1;
        end else if (waiting_leave) begin
            waiting_valid <= 1'b0;
        end
    end

    wire waiting_clk;

    clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (det_valid),
        .test_enable (scan_en),
        .gclk        (waiting_clk)
    );

    always @(posedge waiting_clk) begin
        if (det_take) begin
            waiting_word <= {det_carrier, det_code, det_bin, det_power};
        end
    end

    // carrier slots and drop counters
    wire [199:0] slot_fields;

    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : carrier
            wire skip_hit = skip_valid & skip_mask[c];
            wire eop_hit = eop_valid & (eop_carrier == c);
            wire abort_hit = abort_valid & abort_mask[c];
            wire drop_hit = det_drop & (det_carrier == c);
            wire any_hit = skip_hit | eop_hit | abort_hit;
            wire two_hits = (skip_hit & eop_hit) | (skip_hit & abort_hit) | (eop_hit & abort_hit);

            // a drop needs a detection of this carrier while one is waiting
            wire slot_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (any_hit | (det_valid & waiting_valid & (det_carrier == c))),
                .test_enable (scan_en),
                .gclk        (slot_clk)
            );

            reg [7:0] drop_count;

            // a drop in the cycle of the end-of-period word still counts in it
            wire [8:0] drops_sum = {1'b0, drop_count} + {8'd0, drop_hit};
            wire [7:0] drops = drops_sum[8] ? 8'hff : drops_sum[7:0];

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    drop_count <= 8'd0;
                end else if (eop_hit | abort_hit) begin
                    drop_count <= 8'd0;
                end else begin
                    drop_count <= drops;
                end
            end

            reg        valid;
            reg [1:0]  kind;
            reg [7:0]  field;
            reg        lost;
            reg [13:0] found;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else if (any_hit) begin
                    valid <= 1'b1;
                end else if (slot_leave[c]) begin
                    valid <= 1'b0;
                end
            end

            // same-cycle words apply in the order skip, end of period, abort
            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    kind <= 2'd0;
                    field <= 8'd0;
                    lost <= 1'b0;
                    found <= 14'd0;
                end else if (any_hit) begin
                    lost <= (valid & ~slot_leave[c]) | two_hits;
                    if (abort_hit) begin
                        kind <= 2'd1;
                        field <= 8'd0;
                        found <= 14'd0;
                    end else if (eop_hit) begin
                        kind <= 2'd0;
                        field <= drops;
                        found <= eop_found;
                    end else begin
                        kind <= 2'd2;
                        field <= skip_sfn;
                        found <= 14'd0;
                    end
                end
            end

            assign slot_valid[c] = valid;
            assign slot_fields[c*25 +: 25] = {kind, field, lost, found};
        end
    endgenerate

    // link overrun: the word is offered until one leaves the slot, in cycles
    // without a misplaced mark or a swap error, and not while one waits in it
    reg overrun_sent;
    reg global_overrun;

    wire overrun_waiting = global_valid & global_overrun;
    wire overrun_due = overrun & ~overrun_sent & ~overrun_waiting;
    wire overrun_take = overrun_due & ~mark_error & ~swap_error;
    wire mark_slot = mark_error | overrun_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_sent <= 1'b0;
        end else begin
            overrun_sent <= overrun & (overrun_sent | (global_leave & global_overrun));
        end
    end

    // global slot: a misplaced mark or an overrun takes the slot as a mark
    // word does, and the overrun flag picks code 53
    reg        global_mark;
    reg [14:0] global_low;

    wire global_clk;

    clock_gate u_global_gate (
        .clk         (clk),
        .enable      (swap_error | mark_slot),
        .test_enable (scan_en),
        .gclk        (global_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            global_valid <= 1'b0;
        end else if (swap_error | mark_slot) begin
            global_valid <= 1'b1;
        end else if (global_leave) begin
            global_valid <= 1'b0;
        end
    end

    always @(posedge global_clk or negedge rst_n) begin
        if (!rst_n) begin
            global_mark <= 1'b0;
            global_overrun <= 1'b0;
            global_low <= 15'd0;
        end else begin
            global_mark <= mark_slot;
            global_overrun <= overrun_take;
            if (mark_slot) begin
                global_low <= {(global_valid & ~global_leave) | swap_error, 14'd0};
            end else begin
                global_low <= swap_error_count | {(global_valid & ~global_leave), 14'd0};
            end
        end
    end

    // word selection
    reg [2:0]  slot_index;
    reg [24:0] slot_selected;
    integer i;

    always @* begin
        slot_index = 3'd0;
        slot_selected = slot_fields[24:0];
        for (i = 7; i >= 0; i = i - 1) begin
            if (slot_first[i]) begin
                slot_index = i[2:0];
                slot_selected = slot_fields[i*25 +: 25];
            end
        end
    end

    wire [5:0]  slot_code = 6'd48 + {4'd0, slot_selected[24:23]};
    wire [31:0] slot_word = {slot_index, slot_code, slot_selected[22:0]};
    wire [5:0]  global_code = ~global_mark ? 6'd51 : global_overrun ? 6'd53 : 6'd52;
    wire [31:0] global_word = {3'd0, global_code, 8'd0, global_low};

    // one of global_leave, slot_leave and waiting_leave, from registers only
    wire        fifo_push = fifo_room & (global_valid | waiting_valid | (slot_valid != 8'd0));
    wire [31:0] fifo_in = global_valid ? global_word : (slot_ready != 8'd0) ? slot_word : waiting_word;

    // report fifo
    wire [255:0] fifo_words;

    reg [2:0]  fifo_write_pointer;
    reg [2:0]  fifo_read_pointer;

    wire fifo_pop = rpt_valid & rpt_ready;

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : fifo_word
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_push & (fifo_write_pointer == e)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            reg [31:0] value;

            always @(posedge entry_clk) begin
                value <= fifo_in;
            end

            assign fifo_words[32 * e +: 32] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= 3'd0;
            fifo_read_pointer <= 3'd0;
            fifo_used <= 4'd0;
        end else begin
            if (fifo_push) begin
                fifo_write_pointer <= fifo_write_pointer + 3'd1;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= fifo_read_pointer + 3'd1;
            end
            fifo_used <= fifo_used + {3'd0, fifo_push} - {3'd0, fifo_pop};
        end
    end

    assign rpt_valid = (fifo_used != 4'd0);
    assign rpt_data = fifo_words[32 * fifo_read_pointer +: 32];

endmodule
