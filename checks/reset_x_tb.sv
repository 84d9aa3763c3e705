`timescale 1ns/1ps

module reset_x_tb;

    localparam CORE_PERIOD = 8.680;
    localparam LINK_PERIOD = 16.276;
    localparam RESET_CYCLES = 8;
    localparam IDLE_CYCLES = 2000;
    localparam STREAM_CYCLES = 6000;
    localparam MARK_SAMPLE = 100;
    localparam MARK_WORD = 32'h1a000000;

    reg         clk_core = 1'b0;
    reg         clk_link = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_link_n = 1'b0;
    reg  [31:0] link_data = 32'd0;
    reg  [1:0]  link_tag = 2'd0;
    reg         rpt_ready = 1'b0;
    wire [7:0]  scan_out;
    wire [31:0] rpt_data;
    wire        rpt_valid;

    // functional mode; every register and every SRAM word starts unknown
    nprach_bank dut (
        .clk_core   (clk_core),
        .clk_link   (clk_link),
        .rst_core_n (rst_core_n),
        .rst_link_n (rst_link_n),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out),
        .link_data  (link_data),
        .link_tag   (link_tag),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready)
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(LINK_PERIOD / 2) clk_link = ~clk_link;

    integer cycle;
    integer link_cycle = 0;
    integer unknown_valid = 0;
    integer unknown_scan = 0;
    integer mark_words = 0;
    reg [31:0] noise = 32'h1357_9bdf;

    // samples of small noise in one link cycle of four, the first a frame mark
    always @(negedge clk_link) begin
        if (rst_link_n && rst_core_n && cycle >= RESET_CYCLES + IDLE_CYCLES) begin
            link_cycle = link_cycle + 1;
            noise = noise ^ (noise << 13);
            noise = noise ^ (noise >> 17);
            noise = noise ^ (noise << 5);
            // A second mark on an ordinary sample must come out as one status
            // word. FIFO pointers left unknown by the power-up reset pass no word.
            if (link_cycle % 4 == 3) begin
                link_tag <= (link_cycle == 3 || link_cycle == 3 + 4 * MARK_SAMPLE) ? 2'd2 : 2'd1;
                link_data <= {{6{noise[31]}}, noise[31:22], {6{noise[15]}}, noise[15:6]};
            end else begin
                link_tag <= 2'd0;
                link_data <= 32'd0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data === MARK_WORD)
            mark_words = mark_words + 1;
    end

    initial begin
        // both resets from power-up, released one after the other
        for (cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES + STREAM_CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            if (cycle == RESET_CYCLES)
                rst_link_n = 1'b1;
            if (cycle == RESET_CYCLES + 3)
                rst_core_n = 1'b1;

            // the report stream is held back first, then taken in a pattern
            rpt_ready = (cycle > RESET_CYCLES + IDLE_CYCLES / 2) && (cycle % 3 != 0);

            if (cycle >= 1 && (^rpt_valid === 1'bx)) begin
                if (unknown_valid < 4)
                    $display("reset x: cycle %0d: rpt_valid %b", cycle, rpt_valid);
                unknown_valid = unknown_valid + 1;
            end
            if (cycle >= 1 && (^scan_out === 1'bx)) begin
                if (unknown_scan < 4)
                    $display("reset x: cycle %0d: scan_out %b", cycle, scan_out);
                unknown_scan = unknown_scan + 1;
            end
        end

        $display("reset x: %0d core cycles, rpt_valid unknown in %0d, scan_out unknown in %0d, misplaced-mark words %0d of 1",
                 cycle, unknown_valid, unknown_scan, mark_words);
        if (unknown_valid != 0 || unknown_scan != 0 || mark_words != 1)
            $error("reset x: FAIL");
        else
            $display("reset x: PASS");
        $finish;
    end

endmodule
