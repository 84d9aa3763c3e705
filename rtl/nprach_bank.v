module nprach_bank #(
    parameter ENGINE_LANES = 1
) (
    input  wire        clk_core,
    input  wire        clk_link,
    input  wire        rst_core_n,
    input  wire        rst_link_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire [31:0] link_data,
    input  wire [1:0]  link_tag,
    output wire [31:0] rpt_data,
    output wire        rpt_valid,
    input  wire        rpt_ready
);

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire link_rst_n;
    wire ptr_rst_core_n;
    wire ptr_rst_link_n;
    wire report_rst_n;

    // the fifo pointers reset only when both resets are asserted together
    wire both_rst_n = rst_core_n | rst_link_n;

    // Each synchronizer asserts and releases its reset at an edge of its own
    // clock, so that no register takes a value that a reset changes inside
    // the cycle.
    reset_sync u_core_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_link_rst (
        .clk       (clk_link),
        .rst_in_n  (rst_link_n),
        .scan_mode (scan_mode),
        .rst_out_n (link_rst_n)
    );

    reset_sync u_ptr_core_rst (
        .clk       (clk_core),
        .rst_in_n  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ptr_rst_core_n)
    );

    reset_sync u_ptr_link_rst (
        .clk       (clk_link),
        .rst_in_n  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ptr_rst_link_n)
    );

    // rpt_valid falls as soon as rst_core_n asserts, while the report
    // formatter runs on until its own reset arrives two edges later
    reset_sync #(
        .SYNC_ASSERT (0)
    ) u_report_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (report_rst_n)
    );

    wire report_valid;

    assign rpt_valid = report_valid & report_rst_n;

    // link receiver
    wire        in_valid;
    wire [33:0] in_word;

    link_rx u_link (
        .clk       (clk_link),
        .rst_n     (link_rst_n),
        .link_data (link_data),
        .link_tag  (link_tag),
        .in_valid  (in_valid),
        .in_word   (in_word)
    );

    // link fifo and start/stop handshake
    wire        fifo_valid;
    wire [33:0] fifo_word;
    wire        fifo_pop;
    wire        link_up;
    wire        link_overrun;

    link_fifo u_lfifo (
        .clk_link       (clk_link),
        .scan_en        (scan_en),
        .link_rst_n     (link_rst_n),
        .ptr_rst_link_n (ptr_rst_link_n),
        .in_valid       (in_valid),
        .in_word        (in_word),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .ptr_rst_core_n (ptr_rst_core_n),
        .out_valid      (fifo_valid),
        .out_word       (fifo_word),
        .out_pop        (fifo_pop),
        .link_up        (link_up),
        .overrun        (link_overrun)
    );

    // settings and time base
    wire        smp_valid;
    wire [31:0] smp_data;
    wire        smp_align;
    wire        smp_ready;
    wire        coef_valid;
    wire [7:0]  coef_tap;
    wire [15:0] coef_value;
    wire        coef_take;
    wire        coef_swap;
    wire        coef_idle;
    wire        mark_tick;
    wire [7:0]  busy;
    wire [39:0]  act_channel;
    wire [127:0] act_nco;
    wire [47:0]  act_offset;
    wire [15:0]  act_count;
    wire [23:0]  act_reps;
    wire [7:0]   act_format;
    wire [119:0] act_threshold;
    wire [23:0]  act_start;
    wire [71:0]  act_cell;
    wire [7:0]  timing_offset;
    wire [7:0]  start_mask;
    wire        skip_valid;
    wire [7:0]  skip_mask;
    wire [7:0]  skip_sfn;
    wire        link_abort;
    wire        mark_error;
    wire        swap_error;
    wire [14:0] swap_error_count;

    cfg_regs u_cfg (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .fifo_valid       (fifo_valid),
        .fifo_word        (fifo_word),
        .fifo_pop         (fifo_pop),
        .link_up          (link_up),
        .smp_valid        (smp_valid),
        .smp_data         (smp_data),
        .smp_align        (smp_align),
        .smp_ready        (smp_ready),
        .coef_valid       (coef_valid),
        .coef_tap         (coef_tap),
        .coef_value       (coef_value),
        .coef_take        (coef_take),
        .coef_swap        (coef_swap),
        .coef_idle        (coef_idle),
        .mark_tick        (mark_tick),
        .busy             (busy),
        .act_channel      (act_channel),
        .act_nco          (act_nco),
        .act_offset       (act_offset),
        .act_count        (act_count),
        .act_reps         (act_reps),
        .act_format       (act_format),
        .act_threshold    (act_threshold),
        .act_start        (act_start),
        .act_cell         (act_cell),
        .timing_offset    (timing_offset),
        .start_mask       (start_mask),
        .skip_valid       (skip_valid),
        .skip_mask        (skip_mask),
        .skip_sfn         (skip_sfn),
        .link_abort       (link_abort),
        .mark_error       (mark_error),
        .swap_error       (swap_error),
        .swap_error_count (swap_error_count)
    );

    // channelizer
    wire        chan_valid;
    wire [4:0]  chan_k;
    wire [31:0] chan_data;
    wire        chan_last;
    wire        chan_first;

    channelizer u_chan (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .smp_valid  (smp_valid),
        .smp_data   (smp_data),
        .smp_align  (smp_align),
        .smp_ready  (smp_ready),
        .coef_valid (coef_valid),
        .coef_tap   (coef_tap),
        .coef_value (coef_value),
        .coef_take  (coef_take),
        .coef_swap  (coef_swap),
        .coef_idle  (coef_idle),
        .chan_valid (chan_valid),
        .chan_k     (chan_k),
        .chan_data  (chan_data),
        .chan_last  (chan_last),
        .chan_first (chan_first)
    );

    // carrier shifter
    wire        dec_valid;
    wire [2:0]  dec_carrier;
    wire [31:0] dec_data;
    wire        dec_first;

    carrier_shift u_shift (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .chan_valid  (chan_valid),
        .chan_k      (chan_k),
        .chan_data   (chan_data),
        .chan_last   (chan_last),
        .chan_first  (chan_first),
        .act_channel (act_channel),
        .act_nco     (act_nco),
        .dec_valid   (dec_valid),
        .dec_carrier (dec_carrier),
        .dec_data    (dec_data),
        .dec_first   (dec_first)
    );

    // hop extractor and bank mux
    wire        eng_ready;
    wire [2:0]  eng_carrier;
    wire        eng_take;
    wire        eng_rd_req;
    wire [10:0] eng_rd_addr;
    wire        eng_rd_gnt;
    wire        eng_rd_valid;
    wire [63:0] eng_rd_data;
    wire        eng_done;
    wire [2:0]  eng_done_carrier;
    wire        abort_valid;
    wire [7:0]  abort_mask;

    hop_extract u_hop (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .dec_valid        (dec_valid),
        .dec_carrier      (dec_carrier),
        .dec_data         (dec_data),
        .dec_first        (dec_first),
        .act_offset       (act_offset),
        .act_count        (act_count),
        .act_reps         (act_reps),
        .act_format       (act_format),
        .act_start        (act_start),
        .act_cell         (act_cell),
        .start_mask       (start_mask),
        .link_abort       (link_abort),
        .mark_tick        (mark_tick),
        .busy             (busy),
        .eng_ready        (eng_ready),
        .eng_carrier      (eng_carrier),
        .eng_take         (eng_take),
        .eng_rd_req       (eng_rd_req),
        .eng_rd_addr      (eng_rd_addr),
        .eng_rd_gnt       (eng_rd_gnt),
        .eng_rd_valid     (eng_rd_valid),
        .eng_rd_data      (eng_rd_data),
        .eng_done         (eng_done),
        .eng_done_carrier (eng_done_carrier),
        .abort_valid      (abort_valid),
        .abort_mask       (abort_mask)
    );

    // timing engine
    wire        det_valid;
    wire [2:0]  det_carrier;
    wire [5:0]  det_code;
    wire [7:0]  det_bin;
    wire [14:0] det_power;
    wire        eop_valid;
    wire [2:0]  eop_carrier;
    wire [13:0] eop_found;

    timing_engine #(
        .LANES (ENGINE_LANES)
    ) u_eng (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .link_abort       (link_abort),
        .eng_ready        (eng_ready),
        .eng_carrier      (eng_carrier),
        .eng_take         (eng_take),
        .eng_rd_req       (eng_rd_req),
        .eng_rd_addr      (eng_rd_addr),
        .eng_rd_gnt       (eng_rd_gnt),
        .eng_rd_valid     (eng_rd_valid),
        .eng_rd_data      (eng_rd_data),
        .eng_done         (eng_done),
        .eng_done_carrier (eng_done_carrier),
        .act_offset       (act_offset),
        .act_count        (act_count),
        .act_format       (act_format),
        .act_threshold    (act_threshold),
        .timing_offset    (timing_offset),
        .det_valid        (det_valid),
        .det_carrier      (det_carrier),
        .det_code         (det_code),
        .det_bin          (det_bin),
        .det_power        (det_power),
        .eop_valid        (eop_valid),
        .eop_carrier      (eop_carrier),
        .eop_found        (eop_found)
    );

    // report formatter
    report_fmt u_rpt (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .det_valid        (det_valid),
        .det_carrier      (det_carrier),
        .det_code         (det_code),
        .det_bin          (det_bin),
        .det_power        (det_power),
        .eop_valid        (eop_valid),
        .eop_carrier      (eop_carrier),
        .eop_found        (eop_found),
        .abort_valid      (abort_valid),
        .abort_mask       (abort_mask),
        .skip_valid       (skip_valid),
        .skip_mask        (skip_mask),
        .skip_sfn         (skip_sfn),
        .mark_error       (mark_error),
        .swap_error       (swap_error),
        .swap_error_count (swap_error_count),
        .overrun          (link_overrun),
        .rpt_data         (rpt_data),
        .rpt_valid        (report_valid),
        .rpt_ready        (rpt_ready)
    );

endmodule
