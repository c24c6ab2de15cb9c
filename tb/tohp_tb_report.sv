// ----------------------------------------------------------------------------
// tohp_tb_report.sv : failure messages and error count
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tohp_tb_report #(
    parameter NAME        = "bench",
    parameter PRINT_LIMIT = 20
) (
    output int errors
);

    // Set at declaration, before any procedure runs, because the case files
    // may report at time zero.
    int count = 0;

    assign errors = count;

    task automatic fail(input string message);
        count = count + 1;
        if (count <= PRINT_LIMIT)
            $display("BENCH FAIL %s at %0t: %s", NAME, $time, message);
    endtask

endmodule
