module hop_sums (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        sample_push,
    input  wire [2:0]  sample_carrier,
    input  wire [5:0]  sample_word,
    input  wire        sample_half,
    input  wire        sample_first,
    input  wire        sample_last,
    input  wire [25:0] sample_value,
    output reg         sum_req,
    output reg         sum_we,
    output reg  [1:0]  sum_bank,
    output reg  [8:0]  sum_addr,
    output reg  [31:0] sum_wdata,
    output reg  [3:0]  sum_lanes,
    input  wire        sum_rvalid,
    input  wire [31:0] sum_rdata,
    output reg         group_done,
    output reg  [2:0]  group_carrier
);

    localparam IDLE  = 2'd0;
    localparam READ  = 2'd1;
    localparam WRITE = 2'd2;

    // waiting samples, at most one per carrier and sample period
    wire        queue_empty;
    wire [37:0] queue_head;
    wire        queue_pop;

    hop_fifo #(
        .WIDTH      (38),
        .DEPTH_LOG2 (3)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (clear),
        .push      (sample_push),
        .push_data ({sample_carrier, sample_word, sample_half, sample_first, sample_last, sample_value}),
        .pop       (queue_pop),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    wire [2:0]  head_carrier = queue_head[37:35];
    wire [5:0]  head_word = queue_head[34:29];
    wire        head_half = queue_head[28];
    wire        head_first = queue_head[27];
    wire        head_last = queue_head[26];
    wire [25:0] head_value = queue_head[25:0];

    reg [1:0]  state;
    reg [2:0]  carrier;
    reg        last;
    reg [25:0] value;

    assign queue_pop = (state == IDLE) & ~queue_empty & ~clear;

    // read-modify-write of one half word
    wire [15:0] new_re = sum_rdata[31:16] + {{3{value[25]}}, value[25:13]};
    wire [15:0] new_im = sum_rdata[15:0] + {{3{value[12]}}, value[12:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            sum_req <= 1'b0;
            sum_we <= 1'b0;
            group_done <= 1'b0;
        end else if (clear) begin
            state <= IDLE;
            sum_req <= 1'b0;
            sum_we <= 1'b0;
            group_done <= 1'b0;
        end else begin
            sum_req <= 1'b0;
            group_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (!queue_empty) begin
                        sum_req <= 1'b1;
                        sum_we <= head_first;
                        state <= head_first ? WRITE : READ;
                    end
                end
                READ: begin
                    if (sum_rvalid) begin
                        sum_req <= 1'b1;
                        sum_we <= 1'b1;
                        state <= WRITE;
                    end
                end
                default: begin
                    group_done <= last;
                    state <= IDLE;
                end
            endcase
        end
    end

    // request fields
    wire fields_clk;

    clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (queue_pop | ((state == READ) & sum_rvalid)),
        .test_enable (scan_en),
        .gclk        (fields_clk)
    );

    always @(posedge fields_clk) begin
        if (queue_pop) begin
            carrier <= head_carrier;
            last <= head_last;
            value <= head_value;
            sum_bank <= head_carrier[2:1];
            sum_addr <= {head_carrier[0], 2'b00, head_word};
            sum_lanes <= head_half ? 4'b1100 : 4'b0011;
            sum_wdata <= {{3{head_value[25]}}, head_value[25:13], {3{head_value[12]}}, head_value[12:0]};
        end else if ((state == READ) & sum_rvalid) begin
            sum_wdata <= {new_re, new_im};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            group_carrier <= 3'd0;
        else if (state == WRITE)
            group_carrier <= carrier;
    end

endmodule
