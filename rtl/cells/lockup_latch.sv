// Scan lockup latch

module lockup_latch (
    input  logic clock,
    input  logic data_in,
    output logic data_out
);

    // Open while the clock is low, so the data holds through the next rising edge
    sg13g2_dllrq_1 u_cell (
        .D       (data_in),
        .GATE_N  (clock),
        .RESET_B (1'b1),
        .Q       (data_out)
    );

endmodule
