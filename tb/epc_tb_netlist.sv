// Cluster testbench on netlists
`timescale 1ns/1ps

module epc_tb_netlist;

    epc_tb bench ();

    // Print the verdict line that the netlist checks read, which the bench's own last line is not
    final begin
        if (bench.error_count == 0)
            $display("PASS: %s on the netlists", bench.test_name);
        else
            $display("FAIL: %s on the netlists, %0d errors", bench.test_name, bench.error_count);
    end

endmodule
