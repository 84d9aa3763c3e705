module hop_bank_mux (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         sum_req,
    input  wire         sum_we,
    input  wire [1:0]   sum_bank,
    input  wire [8:0]   sum_addr,
    input  wire [31:0]  sum_wdata,
    input  wire [3:0]   sum_lanes,
    output reg          sum_rvalid,
    output reg  [31:0]  sum_rdata,
    input  wire         job_req,
    input  wire         job_we,
    input  wire [1:0]   job_bank,
    input  wire [8:0]   job_addr,
    input  wire [63:0]  job_wdata,
    input  wire [3:0]   job_lanes,
    output wire         job_gnt,
    output reg          job_rvalid,
    output reg  [63:0]  job_rdata,
    input  wire         eng_rd_req,
    input  wire [10:0]  eng_rd_addr,
    output wire         eng_rd_gnt,
    output reg          eng_rd_valid,
    output reg  [63:0]  eng_rd_data,
    output wire [3:0]   bank_req,
    output wire [3:0]   bank_we,
    output wire [35:0]  bank_addr,
    output wire [255:0] bank_wdata,
    output wire [255:0] bank_wmask,
    input  wire [255:0] bank_rdata
);

    integer i;

    // priority: symbol sums, then the job sequencer, then the engine
    wire [1:0] eng_bank = eng_rd_addr[10:9];
    wire       job_blocked = sum_req & (sum_bank == job_bank);
    wire       eng_blocked = (sum_req & (sum_bank == eng_bank)) | (job_req & (job_bank == eng_bank));

    assign job_gnt = job_req & ~job_blocked;
    assign eng_rd_gnt = eng_rd_req & ~eng_blocked;

    wire [3:0] sum_hit = sum_req ? (4'd1 << sum_bank) : 4'd0;
    wire [3:0] job_hit = job_gnt ? (4'd1 << job_bank) : 4'd0;
    wire [3:0] eng_hit = eng_rd_gnt ? (4'd1 << eng_bank) : 4'd0;

    // registered request of each bank
    reg [3:0]  request;
    reg [3:0]  write;
    reg [3:0]  from_job;
    reg [8:0]  address [0:3];
    reg [3:0]  lanes [0:3];
    reg [31:0] sum_data;
    reg [63:0] job_data;
    reg [3:0]  sum_pending;
    reg [3:0]  job_pending;
    reg [3:0]  eng_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 4'd0;
            write <= 4'd0;
        end else begin
            request <= sum_hit | job_hit | eng_hit;
            write <= (sum_hit & {4{sum_we}}) | (job_hit & {4{job_we}});
        end
    end

    // Bank request fields load only while a request is raised or a read is in flight. A
    // closed cycle skips loads into banks that get no request, whose wrappers ignore them.
    wire any_request = sum_req | job_req | eng_rd_req;
    wire in_flight = (|sum_pending[2:0]) | (|job_pending[2:0]) | (|eng_pending[2:0]);
    wire request_clk;
    wire sum_write_clk;
    wire job_write_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (any_request | in_flight),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    clock_gate u_sum_write_gate (
        .clk         (clk),
        .enable      (sum_req & sum_we),
        .test_enable (scan_en),
        .gclk        (sum_write_clk)
    );

    clock_gate u_job_write_gate (
        .clk         (clk),
        .enable      (job_gnt & job_we),
        .test_enable (scan_en),
        .gclk        (job_write_clk)
    );

    always @(posedge request_clk) begin
        from_job <= ~sum_hit;
        for (i = 0; i < 4; i = i + 1) begin
            if (sum_hit[i]) begin
                address[i] <= sum_addr;
                lanes[i] <= sum_lanes;
            end else if (job_hit[i]) begin
                address[i] <= job_addr;
                lanes[i] <= job_lanes;
            end else begin
                address[i] <= eng_rd_addr[8:0];
                lanes[i] <= 4'd0;
            end
        end
    end

    always @(posedge sum_write_clk) begin
        sum_data <= sum_wdata;
    end

    always @(posedge job_write_clk) begin
        job_data <= job_wdata;
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : banks
            assign bank_req[k] = request[k];
            assign bank_we[k] = write[k];
            assign bank_addr[k*9 +: 9] = address[k];
            assign bank_wdata[k*64 +: 64] = from_job[k] ? job_data : {sum_data, sum_data};
            assign bank_wmask[k*64 +: 64] = {{16{lanes[k][3]}}, {16{lanes[k][2]}}, {16{lanes[k][1]}}, {16{lanes[k][0]}}};
        end
    endgenerate

    // read returns, four cycles from the bank request register to the wrapper's read data
    reg [1:0] sum_source [0:3];
    reg [3:0] sum_high;
    reg [1:0] job_source [0:3];
    reg [1:0] eng_source [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pending <= 4'd0;
            job_pending <= 4'd0;
            eng_pending <= 4'd0;
            sum_rvalid <= 1'b0;
            job_rvalid <= 1'b0;
            eng_rd_valid <= 1'b0;
        end else begin
            sum_pending <= {sum_pending[2:0], sum_req & ~sum_we};
            job_pending <= {job_pending[2:0], job_gnt & ~job_we};
            eng_pending <= {eng_pending[2:0], eng_rd_gnt};
            sum_rvalid <= sum_pending[3];
            job_rvalid <= job_pending[3];
            eng_rd_valid <= eng_pending[3];
        end
    end

    // the source stages shift on the request clock, which runs while a read is in flight
    always @(posedge request_clk) begin
        sum_source[0] <= sum_bank;
        sum_high <= {sum_high[2:0], sum_lanes[3]};
        job_source[0] <= job_bank;
        eng_source[0] <= eng_bank;
        for (i = 1; i < 4; i = i + 1) begin
            sum_source[i] <= sum_source[i-1];
            job_source[i] <= job_source[i-1];
            eng_source[i] <= eng_source[i-1];
        end
    end

    // return data, loaded with its valid
    wire sum_return_clk;
    wire job_return_clk;
    wire eng_return_clk;

    clock_gate u_sum_return_gate (
        .clk         (clk),
        .enable      (sum_pending[3]),
        .test_enable (scan_en),
        .gclk        (sum_return_clk)
    );

    clock_gate u_job_return_gate (
        .clk         (clk),
        .enable      (job_pending[3]),
        .test_enable (scan_en),
        .gclk        (job_return_clk)
    );

    clock_gate u_eng_return_gate (
        .clk         (clk),
        .enable      (eng_pending[3]),
        .test_enable (scan_en),
        .gclk        (eng_return_clk)
    );

    always @(posedge sum_return_clk) begin
        sum_rdata <= bank_rdata[{sum_source[3], sum_high[3], 5'd0} +: 32];
    end

    always @(posedge job_return_clk) begin
        job_rdata <= bank_rdata[job_source[3]*64 +: 64];
    end

    always @(posedge eng_return_clk) begin
        eng_rd_data <= bank_rdata[eng_source[3]*64 +: 64];
    end

endmodule
