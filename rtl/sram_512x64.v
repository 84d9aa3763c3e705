module sram_512x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        req,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output wire [63:0] rdata
);

    // request registers next to the macro pins
    reg        enable_q;
    reg        write_q;
    reg        read_q;
    reg        dout_new;
    reg [8:0]  addr_q;
    reg [63:0] wdata_q;
    reg [63:0] wmask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            dout_new <= 1'b0;
        end else begin
            enable_q <= req;
            write_q <= req & we;
            read_q <= req & ~we;
            dout_new <= read_q;
        end
    end

    // address on every access, data and mask on writes only
    wire address_clk;
    wire write_clk;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (req),
        .test_enable (scan_en),
        .gclk        (address_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (req & we),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge address_clk) begin
        addr_q <= addr;
    end

    always @(posedge write_clk) begin
        wdata_q <= wdata;
        wmask_q <= wmask;
    end

    // a write leaves A_DOUT unchanged, so the read register keeps the last read
    wire [63:0] dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask_q),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // read register, loaded only in the cycle after a read edge because A_DOUT holds otherwise
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (dout_new),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    reg [63:0] rdata_q;

    always @(posedge read_clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

endmodule
