// SRAM and bond pad models for the scan shift
`timescale 1ns/10ps

// Kit port list, outputs changing at random
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  A_CLK,
    input  A_MEN,
    input  A_WEN,
    input  A_REN,
    input  [7:0] A_ADDR,
    input  [63:0] A_DIN,
    input  A_DLY,
    output reg [63:0] A_DOUT,
    input  [63:0] A_BM,
    input  A_BIST_CLK,
    input  A_BIST_EN,
    input  A_BIST_MEN,
    input  A_BIST_WEN,
    input  A_BIST_REN,
    input  [7:0] A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    // Change A_DOUT every 1 to 6 ns
    initial begin
        A_DOUT = {$urandom, $urandom};
        forever begin
            #(1.0 + ($urandom % 500) / 100.0);
            A_DOUT = {$urandom, $urandom};
        end
    end

    // Count enabled clock edges while the bench shifts
    always @(posedge A_CLK)
        if (scan_shift_tb.shifting && A_MEN !== 1'b0)
            scan_shift_tb.memory_enables = scan_shift_tb.memory_enables + 1;

endmodule

// Kit port list, outputs changing at random
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  A_CLK,
    input  A_MEN,
    input  A_WEN,
    input  A_REN,
    input  [7:0] A_ADDR,
    input  [31:0] A_DIN,
    input  A_DLY,
    output reg [31:0] A_DOUT,
    input  [31:0] A_BM,
    input  A_BIST_CLK,
    input  A_BIST_EN,
    input  A_BIST_MEN,
    input  A_BIST_WEN,
    input  A_BIST_REN,
    input  [7:0] A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    // Change A_DOUT every 1 to 6 ns
    initial begin
        A_DOUT = $urandom;
        forever begin
            #(1.0 + ($urandom % 500) / 100.0);
            A_DOUT = $urandom;
        end
    end

    // Count enabled clock edges while the bench shifts
    always @(posedge A_CLK)
        if (scan_shift_tb.shifting && A_MEN !== 1'b0)
            scan_shift_tb.memory_enables = scan_shift_tb.memory_enables + 1;

endmodule

// Kit port list, outputs changing at random
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  A_CLK,
    input  A_MEN,
    input  A_WEN,
    input  A_REN,
    input  [7:0] A_ADDR,
    input  [31:0] A_DIN,
    input  A_DLY,
    output reg [31:0] A_DOUT,
    input  [31:0] A_BM,
    input  A_BIST_CLK,
    input  A_BIST_EN,
    input  A_BIST_MEN,
    input  A_BIST_WEN,
    input  A_BIST_REN,
    input  [7:0] A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input  B_CLK,
    input  B_MEN,
    input  B_WEN,
    input  B_REN,
    input  [7:0] B_ADDR,
    input  [31:0] B_DIN,
    input  B_DLY,
    output reg [31:0] B_DOUT,
    input  [31:0] B_BM,
    input  B_BIST_CLK,
    input  B_BIST_EN,
    input  B_BIST_MEN,
    input  B_BIST_WEN,
    input  B_BIST_REN,
    input  [7:0] B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // Change A_DOUT every 1 to 6 ns
    initial begin
        A_DOUT = $urandom;
        forever begin
            #(1.0 + ($urandom % 500) / 100.0);
            A_DOUT = $urandom;
        end
    end

    // Count enabled clock edges while the bench shifts
    always @(posedge A_CLK)
        if (scan_shift_tb.shifting && A_MEN !== 1'b0)
            scan_shift_tb.memory_enables = scan_shift_tb.memory_enables + 1;

    // Change B_DOUT every 1 to 6 ns
    initial begin
        B_DOUT = $urandom;
        forever begin
            #(1.0 + ($urandom % 500) / 100.0);
            B_DOUT = $urandom;
        end
    end

    // Count enabled clock edges while the bench shifts
    always @(posedge B_CLK)
        if (scan_shift_tb.shifting && B_MEN !== 1'b0)
            scan_shift_tb.memory_enables = scan_shift_tb.memory_enables + 1;

endmodule

module bondpad_70x70 (
    inout pad
);
endmodule
