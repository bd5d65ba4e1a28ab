// Two-port SRAM, 256 x 32

module sram_2p_256x32 (
    input  logic        write_clock,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_clock,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        shift
);

    logic write_memory_enable;
    logic read_memory_enable;
    logic [31:0] unused_write_port_data;

    // Disable both ports during scan shift
    assign write_memory_enable = write_enable & ~shift;
    assign read_memory_enable = read_enable & ~shift;

    // Write on port A, read on port B
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (write_clock),
        .A_MEN       (write_memory_enable),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_write_port_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clock),
        .B_MEN       (read_memory_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
