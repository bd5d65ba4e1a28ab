// Sensor crossing FIFO

module sensor_fifo #(
    parameter int WIDTH = 33,
    parameter int ADDRESS_BITS = 3
) (
    input  logic             write_clock,
    input  logic             write_reset_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,

    input  logic             read_clock,
    input  logic             read_reset_n,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [ADDRESS_BITS:0] write_binary;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] write_binary_next;
    logic [ADDRESS_BITS:0] read_gray_synced;

    logic [ADDRESS_BITS:0] read_binary;
    logic [ADDRESS_BITS:0] read_gray;
    logic [ADDRESS_BITS:0] read_binary_next;
    logic [ADDRESS_BITS:0] write_gray_synced;

    // Compare against the synchronized read pointer
    assign write_binary_next = write_binary + 1'b1;
    assign write_full = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};

    // Advance the write pointer
    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_enable && !write_full) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Store the entry
    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                storage[i] <= '0;
            end
        end else if (write_enable && !write_full) begin
            storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // Cross the Gray pointers
    synchronizer #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    synchronizer #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // Read the oldest entry
    assign read_empty = read_gray == write_gray_synced;
    assign read_binary_next = read_binary + 1'b1;
    assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

    // Advance the read pointer
    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (read_enable && !read_empty) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
