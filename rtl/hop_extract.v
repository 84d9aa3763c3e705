module hop_extract (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         dec_valid,
    input  wire [2:0]   dec_carrier,
    input  wire [31:0]  dec_data,
    input  wire         dec_first,
    input  wire [47:0]  act_offset,
    input  wire [15:0]  act_count,
    input  wire [23:0]  act_reps,
    input  wire [7:0]   act_format,
    input  wire [23:0]  act_start,
    input  wire [71:0]  act_cell,
    input  wire [7:0]   start_mask,
    input  wire         link_abort,
    output wire         mark_tick,
    output wire [7:0]   busy,
    output wire         eng_ready,
    output wire [2:0]   eng_carrier,
    input  wire         eng_take,
    input  wire         eng_rd_req,
    input  wire [10:0]  eng_rd_addr,
    output wire         eng_rd_gnt,
    output wire         eng_rd_valid,
    output wire [63:0]  eng_rd_data,
    input  wire         eng_done,
    input  wire [2:0]   eng_done_carrier,
    output wire         abort_valid,
    output wire [7:0]   abort_mask
);

    // occasions and group schedule
    wire        sample_push;
    wire [2:0]  sample_carrier;
    wire [5:0]  sample_word;
    wire        sample_half;
    wire        sample_first;
    wire        sample_last;
    wire [25:0] sample_value;
    wire [79:0] group_flat;

    hop_schedule u_schedule (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .dec_valid        (dec_valid),
        .dec_carrier      (dec_carrier),
        .dec_data         (dec_data),
        .dec_first        (dec_first),
        .act_reps         (act_reps),
        .act_format       (act_format),
        .act_start        (act_start),
        .start_mask       (start_mask),
        .link_abort       (link_abort),
        .eng_done         (eng_done),
        .eng_done_carrier (eng_done_carrier),
        .mark_tick        (mark_tick),
        .busy             (busy),
        .abort_valid      (abort_valid),
        .abort_mask       (abort_mask),
        .sample_push      (sample_push),
        .sample_carrier   (sample_carrier),
        .sample_word      (sample_word),
        .sample_half      (sample_half),
        .sample_first     (sample_first),
        .sample_last      (sample_last),
        .sample_value     (sample_value),
        .group_flat       (group_flat)
    );

    // symbol sums
    wire        sum_req;
    wire        sum_we;
    wire [1:0]  sum_bank;
    wire [8:0]  sum_addr;
    wire [31:0] sum_wdata;
    wire [3:0]  sum_lanes;
    wire        sum_rvalid;
    wire [31:0] sum_rdata;
    wire        group_done;
    wire [2:0]  group_carrier;

    hop_sums u_sums (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clear          (link_abort),
        .sample_push    (sample_push),
        .sample_carrier (sample_carrier),
        .sample_word    (sample_word),
        .sample_half    (sample_half),
        .sample_first   (sample_first),
        .sample_last    (sample_last),
        .sample_value   (sample_value),
        .sum_req        (sum_req),
        .sum_we         (sum_we),
        .sum_bank       (sum_bank),
        .sum_addr       (sum_addr),
        .sum_wdata      (sum_wdata),
        .sum_lanes      (sum_lanes),
        .sum_rvalid     (sum_rvalid),
        .sum_rdata      (sum_rdata),
        .group_done     (group_done),
        .group_carrier  (group_carrier)
    );

    // transforms, hop pattern, products and engine queue
    wire        job_req;
    wire        job_we;
    wire [1:0]  job_bank;
    wire [8:0]  job_addr;
    wire [63:0] job_wdata;
    wire [3:0]  job_lanes;
    wire        job_gnt;
    wire        job_rvalid;
    wire [63:0] job_rdata;

    hop_jobs u_jobs (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .clear         (link_abort),
        .group_done    (group_done),
        .group_carrier (group_carrier),
        .group_flat    (group_flat),
        .act_offset    (act_offset),
        .act_count     (act_count),
        .act_reps      (act_reps),
        .act_cell      (act_cell),
        .job_req       (job_req),
        .job_we        (job_we),
        .job_bank      (job_bank),
        .job_addr      (job_addr),
        .job_wdata     (job_wdata),
        .job_lanes     (job_lanes),
        .job_gnt       (job_gnt),
        .job_rvalid    (job_rvalid),
        .job_rdata     (job_rdata),
        .eng_ready     (eng_ready),
        .eng_carrier   (eng_carrier),
        .eng_take      (eng_take)
    );

    // bank mux
    wire [3:0]   bank_req;
    wire [3:0]   bank_we;
    wire [35:0]  bank_addr;
    wire [255:0] bank_wdata;
    wire [255:0] bank_wmask;
    wire [255:0] bank_rdata;

    hop_bank_mux u_mux (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sum_req      (sum_req),
        .sum_we       (sum_we),
        .sum_bank     (sum_bank),
        .sum_addr     (sum_addr),
        .sum_wdata    (sum_wdata),
        .sum_lanes    (sum_lanes),
        .sum_rvalid   (sum_rvalid),
        .sum_rdata    (sum_rdata),
        .job_req      (job_req),
        .job_we       (job_we),
        .job_bank     (job_bank),
        .job_addr     (job_addr),
        .job_wdata    (job_wdata),
        .job_lanes    (job_lanes),
        .job_gnt      (job_gnt),
        .job_rvalid   (job_rvalid),
        .job_rdata    (job_rdata),
        .eng_rd_req   (eng_rd_req),
        .eng_rd_addr  (eng_rd_addr),
        .eng_rd_gnt   (eng_rd_gnt),
        .eng_rd_valid (eng_rd_valid),
        .eng_rd_data  (eng_rd_data),
        .bank_req     (bank_req),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .bank_wdata   (bank_wdata),
        .bank_wmask   (bank_wmask),
        .bank_rdata   (bank_rdata)
    );

    // banks, carriers 2k and 2k + 1 in bank k
    sram_512x64 u_bank0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (bank_req[0]),
        .we      (bank_we[0]),
        .addr    (bank_addr[8:0]),
        .wdata   (bank_wdata[63:0]),
        .wmask   (bank_wmask[63:0]),
        .rdata   (bank_rdata[63:0])
    );

    sram_512x64 u_bank1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (bank_req[1]),
        .we      (bank_we[1]),
        .addr    (bank_addr[17:9]),
        .wdata   (bank_wdata[127:64]),
        .wmask   (bank_wmask[127:64]),
        .rdata   (bank_rdata[127:64])
    );

    sram_512x64 u_bank2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (bank_req[2]),
        .we      (bank_we[2]),
        .addr    (bank_addr[26:18]),
        .wdata   (bank_wdata[191:128]),
        .wmask   (bank_wmask[191:128]),
        .rdata   (bank_rdata[191:128])
    );

    sram_512x64 u_bank3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .req     (bank_req[3]),
        .we      (bank_we[3]),
        .addr    (bank_addr[35:27]),
        .wdata   (bank_wdata[255:192]),
        .wmask   (bank_wmask[255:192]),
        .rdata   (bank_rdata[255:192])
    );

endmodule
