// Scan chain output port

module scan_port (
    input  logic data_in,
    output logic data_out
);

    // Keep the buffer so that chain stitching can find it and reconnect its input
    (* keep *)
    sg13g2_buf_1 u_cell (
        .A (data_in),
        .X (data_out)
    );

endmodule
