`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 40.0;

    reg        clk = 1'b1;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    wire [31:0] rpt_data;
    wire        rpt_valid;

    // shift mode with the resets held inactive, as the tester drives them
    nprach_bank dut (
        .clk_core   (clk),
        .clk_link   (clk),
        .rst_core_n (1'b1),
        .rst_link_n (1'b1),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .link_data  (32'd0),
        .link_tag   (2'd0),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (1'b0)
    );

    always #(PERIOD / 2) clk = ~clk;

    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    reg [31:0] state [0:CHAINS-1];
    reg pattern [0:CHAINS-1][0:16383];

    string chains_file;
    integer file;
    integer chain;
    integer value_length;
    integer value_inverted;
    integer longest;
    integer cycle;
    integer failed;
    reg expected;

    // a chain of length L gets L zeros, a one as marker, then L random bits;
    // the marker must come out after exactly 2 L shifts and the bits after it
    function automatic reg stimulus(input integer chain, input integer cycle);
        if (cycle < length[chain])
            return 1'b0;
        if (cycle == length[chain])
            return 1'b1;
        if (cycle <= 2 * length[chain])
            return pattern[chain][cycle - length[chain]];
        return 1'b0;
    endfunction

    initial begin
        // lengths traced in the database
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            length[chain] = -1;
        if (!$value$plusargs("chains=%s", chains_file))
            $fatal(1, "scan shift: no +chains=FILE");
        file = $fopen(chains_file, "r");
        if (file == 0)
            $fatal(1, "scan shift: can't read %s", chains_file);
        while ($fscanf(file, "%d %d %d", chain, value_length, value_inverted) == 3) begin
            length[chain] = value_length;
            inverted[chain] = value_inverted;
        end
        $fclose(file);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] > 8000)
                $fatal(1, "scan shift: chain %0d has no usable length", chain);
            if (length[chain] > longest)
                longest = length[chain];
            errors[chain] = 0;
            state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
            for (cycle = 1; cycle <= length[chain]; cycle = cycle + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                pattern[chain][cycle] = state[chain][0];
            end
        end

        // inputs change on the falling edge, outputs are read there before the change
        for (cycle = 0; cycle <= 3 * longest; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle <= 3 * length[chain]) begin
                    expected = stimulus(chain, cycle - length[chain]) ^ inverted[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan shift: chain %0d, shift %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = stimulus(chain, cycle);
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan shift: chain %0d, %0d flops, %0d shifts, %0d errors",
                     chain, length[chain], 3 * length[chain] + 1, errors[chain]);
            if (errors[chain] != 0)
                failed = failed + 1;
        end
        if (failed != 0)
            $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        else
            $display("scan shift: PASS");
        $finish;
    end

endmodule
