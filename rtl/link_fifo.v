module link_fifo (
    input  wire        clk_link,
    input  wire        scan_en,
    input  wire        link_rst_n,
    input  wire        ptr_rst_link_n,
    input  wire        in_valid,
    input  wire [33:0] in_word,
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        ptr_rst_core_n,
    output wire        out_valid,
    output wire [33:0] out_word,
    input  wire        out_pop,
    output wire        link_up,
    output wire        overrun
);

    reg        ready;
    reg        run;
    reg [3:0]  read_bin;
    reg [3:0]  read_gray;
    reg [3:0]  write_bin;
    reg [3:0]  write_gray;

    // link side: ready and read pointer from the core
    wire       ready_link;
    wire [3:0] read_gray_link;

    sync_2ff u_ready_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (ready),
        .q     (ready_link)
    );

    sync_2ff #(
        .WIDTH (4)
    ) u_read_sync (
        .clk   (clk_link),
        .rst_n (ptr_rst_link_n),
        .d     (read_gray),
        .q     (read_gray_link)
    );

    // run handshake
    reg run_held;

    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            run <= 1'b0;
            run_held <= 1'b0;
        end else begin
            run <= ready_link;
            run_held <= run;
        end
    end

    // push, from the second cycle of run on
    wire full = (write_gray == {~read_gray_link[3:2], read_gray_link[1:0]});
    wire push = in_valid & run & run_held & ~full;
    wire [3:0] write_next = write_bin + 4'd1;

    always @(posedge clk_link or negedge ptr_rst_link_n) begin
        if (!ptr_rst_link_n) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
        end else if (push) begin
            write_bin <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // overrun: a word refused at a full FIFO is flagged for one link cycle,
    // which the faster core clock always samples; the core holds it while it
    // accepts, so a core reset or the flush after a link reset clears it
    reg overrun_link;

    wire refused = in_valid & run & run_held & full;

    always @(posedge clk_link or negedge ptr_rst_link_n) begin
        if (!ptr_rst_link_n) begin
            overrun_link <= 1'b0;
        end else begin
            overrun_link <= refused;
        end
    end

    wire overrun_core;

    sync_2ff u_overrun_sync (
        .clk   (clk_core),
        .rst_n (ptr_rst_core_n),
        .d     (overrun_link),
        .q     (overrun_core)
    );

    // storage, one clock gate per word
    reg [33:0] storage [0:7];

    genvar w;

    generate
        for (w = 0; w < 8; w = w + 1) begin : word
            wire word_clk;

            clock_gate u_gate (
                .clk         (clk_link),
                .enable      (push & (write_bin[2:0] == w)),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                storage[w] <= in_word;
            end
        end
    endgenerate

    // core side: run and write pointer from the link
    wire       run_core;
    wire [3:0] write_gray_core;

    // the run copy is not cleared by a core reset, so that after one the
    // core sets ready only when the link side has really stopped
    sync_2ff u_run_sync (
        .clk   (clk_core),
        .rst_n (ptr_rst_core_n),
        .d     (run),
        .q     (run_core)
    );

    sync_2ff #(
        .WIDTH (4)
    ) u_write_sync (
        .clk   (clk_core),
        .rst_n (ptr_rst_core_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready <= 1'b0;
        end else if (!run_core) begin
            ready <= 1'b1;
        end
    end

    wire accept = ready & run_core;

    reg overrun_held;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overrun_held <= 1'b0;
        end else begin
            overrun_held <= accept & (overrun_held | overrun_core);
        end
    end

    assign overrun = overrun_held;

    // gray to binary
    wire [3:0] write_bin_core;

    assign write_bin_core[3] = write_gray_core[3];
    assign write_bin_core[2] = write_bin_core[3] ^ write_gray_core[2];
    assign write_bin_core[1] = write_bin_core[2] ^ write_gray_core[1];
    assign write_bin_core[0] = write_bin_core[1] ^ write_gray_core[0];

    // head register
    reg        head_valid;
    reg [33:0] head_word;

    wire empty = (read_gray == write_gray_core);
    wire load = accept & ~empty & (~head_valid | out_pop);
    wire [3:0] read_next = read_bin + 4'd1;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            head_valid <= 1'b0;
        end else if (!accept) begin
            head_valid <= 1'b0;
        end else if (load) begin
            head_valid <= 1'b1;
        end else if (out_pop) begin
            head_valid <= 1'b0;
        end
    end

    wire head_clk;

    clock_gate u_head_gate (
        .clk         (clk_core),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (head_clk)
    );

    always @(posedge head_clk) begin
        head_word <= storage[read_bin[2:0]];
    end

    // flush while not accepting, also during a core reset
    always @(posedge clk_core or negedge ptr_rst_core_n) begin
        if (!ptr_rst_core_n) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
        end else if (!accept) begin
            read_bin <= write_bin_core;
            read_gray <= write_gray_core;
        end else if (load) begin
            read_bin <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

    // link state
    reg link_up_q;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_up_q <= 1'b0;
        end else begin
            link_up_q <= accept;
        end
    end

    assign out_valid = head_valid & accept;
    assign out_word = head_word;
    assign link_up = link_up_q;

endmodule
