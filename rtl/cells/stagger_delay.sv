// Stagger delay line

module stagger_delay #(
    parameter int STAGES = 1
) (
    input  logic clock_in,
    output logic clock_out
);

    logic [STAGES:0] tap;

    assign tap[0] = clock_in;

    // Chain the kit delay cells
    for (genvar stage = 0; stage < STAGES; stage++) begin : u_delay
        (* keep *)
        sg13g2_dlygate4sd3_1 u_cell (
            .A (tap[stage]),
            .X (tap[stage + 1])
        );
    end

    assign clock_out = tap[STAGES];

endmodule
