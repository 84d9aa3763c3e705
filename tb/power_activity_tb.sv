`timescale 1ns / 1ps

module power_activity_tb;

    nprach_bank_tb bench ();

    initial begin
        string path;
        if (!$value$plusargs("saif=%s", path))
            path = "activity.saif";
        $dumpfile(path);
        $dumpvars(0, bench.dut);
    end

endmodule
