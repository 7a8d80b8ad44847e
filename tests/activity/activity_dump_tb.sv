// Top-level testbench with a value change dump of the block
`timescale 1ns / 1ps

module activity_dump_tb;

    carrier_recovery_tb bench ();

    initial begin
        string path;
        if (!$value$plusargs("dump=%s", path)) path = "activity.vcd";
        $dumpfile(path);
        $dumpvars(0, bench.dut);
    end

endmodule
