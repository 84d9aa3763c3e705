module sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        req,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    input  wire [31:0] wmask,
    output wire [31:0] rdata
);

    // request registers next to the macro pins
    reg        enable_q;
    reg        write_q;
    reg        read_q;
    reg        read_done;
    reg [7:0]  addr_q;
    reg [31:0] wdata_q;
    reg [31:0] wmask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            read_done <= 1'b0;
        end else begin
            enable_q <= req;
            write_q <= req & we;
            read_q <= req & ~we;
            read_done <= read_q;
        end
    end

    always @(posedge clk) begin
        if (req) begin
            addr_q <= addr;
        end
    end

    // write data and mask load on writes only
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (req & we),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk) begin
        wdata_q <= wdata;
        wmask_q <= wmask;
    end

    wire [31:0] dout;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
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
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

    // read register
    // A_DOUT changes only on the clock edge that samples read_q, so the register
    // loads one edge later, and holds the last read across writes and idle cycles
    reg [31:0] rdata_q;
    wire       read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

endmodule
