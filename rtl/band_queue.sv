// Coefficient queue of one band

module band_queue #(
    parameter int WIDTH = 26,
    parameter int DEPTH = 4
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] pop_data,
    output logic             empty,
    output logic             full
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]      storage [DEPTH];
    logic [ADDRESS_BITS:0] write_pointer;
    logic [ADDRESS_BITS:0] read_pointer;

    assign empty = write_pointer == read_pointer;
    assign full = write_pointer == {~read_pointer[ADDRESS_BITS], read_pointer[ADDRESS_BITS-1:0]};
    assign pop_data = storage[read_pointer[ADDRESS_BITS-1:0]];

    // Store and advance
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            for (int i = 0; i < DEPTH; i++) begin
                storage[i] <= '0;
            end
        end else begin
            if (push && !full) begin
                storage[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop && !empty) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

endmodule
