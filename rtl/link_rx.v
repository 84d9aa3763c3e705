module link_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] link_data,
    input  wire [1:0]  link_tag,
    output wire        in_valid,
    output wire [33:0] in_word
);

    reg        valid_q;
    reg [33:0] word_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= (link_tag != 2'd0);
        end
    end

    always @(posedge clk) begin
        word_q <= {link_tag, link_data};
    end

    assign in_valid = valid_q;
    assign in_word = word_q;

endmodule
