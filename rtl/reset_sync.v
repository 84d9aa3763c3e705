module reset_sync #(
    parameter SYNC_ASSERT = 1
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    // capture and release
    reg first;
    reg second;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // The assertion passes two more clocked stages, so that the registers
    // behind it are cleared just after a clock edge and never by a flop that
    // may be metastable. second holds even a short pulse until an edge after
    // its end, where third samples it.
    wire synchronized_n;

    generate
        if (SYNC_ASSERT) begin : synchronous
            reg third;
            reg fourth;

            always @(posedge clk) begin
                third <= second;
                fourth <= third;
            end

            assign synchronized_n = fourth;
        end else begin : immediate
            assign synchronized_n = second;
        end
    endgenerate

    // the tester drives reset directly in scan mode
    assign rst_out_n = scan_mode ? rst_in_n : synchronized_n;

endmodule
