// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

    localparam real PERIOD = 40.0;
    localparam int MAX_CYCLES = 16384;

    // Chip pins
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic        sensor_clk = 1'b0;
    logic [11:0] sensor_data = '0;
    logic        sensor_fval = 1'b0;
    logic        sensor_lval = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         out_clk;
    wire  [15:0] out_data;
    wire         out_valid;
    wire         out_sop;
    wire         spi_miso;

    // Shift state, read by the SRAM models
    logic        shifting = 1'b0;
    int          memory_enables = 0;

    kerikeri_chip u_chip (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .sensor_clk  (sensor_clk),
        .sensor_data (sensor_data),
        .sensor_fval (sensor_fval),
        .sensor_lval (sensor_lval),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .out_clk     (out_clk),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_sop     (out_sop)
    );

    int          chain_length [8];
    int          cycles;
    int          requested_cycles;
    int          length;
    int          length_offset;
    int          scan_en_low;
    int          stop_errors;
    int          checked [8];
    int          errors [8];
    int          total_errors;
    int          miso_errors;
    logic        miso_level;
    logic [7:0]  pattern [MAX_CYCLES];
    logic [7:0]  expected;
    logic [7:0]  seen;

    // Toggle every functional input at random during the shift
    initial begin
        #3;
        forever begin
            #(1.0 + ($urandom % 500) / 100.0);
            sensor_clk = $urandom;
            sensor_data[11:8] = $urandom;
            sensor_fval = $urandom;
            sensor_lval = $urandom;
            spi_sclk = $urandom;
            spi_cs_n = $urandom;
            spi_mosi = $urandom;
        end
    end

    initial begin
        // Read the chain lengths and options
        for (int chain = 0; chain < 8; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length)) begin
                $display("scan shift: FAIL no +chain_length_%0d", chain);
                $fatal(1);
            end
            chain_length[chain] = length;
        end
        if (!$value$plusargs("length_offset=%d", length_offset))
            length_offset = 0;
        if (!$value$plusargs("scan_en_low=%d", scan_en_low))
            scan_en_low = -1;
        if (!$value$plusargs("stop_errors=%d", stop_errors))
            stop_errors = 50;
        if (!$value$plusargs("miso_level=%b", miso_level))
            miso_level = 1'b0;
        cycles = 0;
        for (int chain = 0; chain < 8; chain++) begin
            chain_length[chain] += length_offset;
            if (2 * chain_length[chain] > cycles)
                cycles = 2 * chain_length[chain];
        end
        if ($value$plusargs("cycles=%d", requested_cycles))
            cycles = requested_cycles;
        if (cycles > MAX_CYCLES) begin
            $display("scan shift: FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        for (int cycle = 0; cycle < cycles; cycle++)
            pattern[cycle] = $urandom;
        $display("scan shift: chains %0d %0d %0d %0d %0d %0d %0d %0d flops, %0d cycles of %0.0f ns",
                 chain_length[0], chain_length[1], chain_length[2], chain_length[3],
                 chain_length[4], chain_length[5], chain_length[6], chain_length[7], cycles, PERIOD);

        // Reset every flop from the pin, as test mode bypasses the synchronizers
        #(PERIOD);
        rst_n = 1'b1;
        #(PERIOD / 2);
        shifting = 1'b1;

        // Shift: drive each chain's bit 5 ns after the edge and strobe the outputs 5 ns before the next
        for (int cycle = 0; cycle < cycles; cycle++) begin
            core_clk = 1'b1;
            #5;
            sensor_data[7:0] = pattern[cycle];
            if (cycle == scan_en_low) begin
                scan_en = 1'b0;
                shifting = 1'b0;
                $display("scan shift: scan_en low for the edge after cycle %0d", cycle);
            end else if (!scan_en && scan_en_low >= 0) begin
                scan_en = 1'b1;
                shifting = 1'b1;
            end
            #(PERIOD / 2 - 5);
            core_clk = 1'b0;
            #(PERIOD / 2 - 5);
            seen = out_data[7:0];
            if (scan_en && spi_miso !== miso_level) begin
                miso_errors++;
                total_errors++;
                if (miso_errors <= 3)
                    $display("scan shift: cycle %0d: spi_miso is %b with scan_en high, expected %b",
                             cycle, spi_miso, miso_level);
            end
            for (int chain = 0; chain < 8; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    expected = pattern[cycle - chain_length[chain]];
                    checked[chain]++;
                    if (seen[chain] !== expected[chain]) begin
                        errors[chain]++;
                        total_errors++;
                        if (total_errors <= 10)
                            $display("scan shift: chain %0d cycle %0d: out_data[%0d] is %b, expected %b",
                                     chain, cycle, chain, seen[chain], expected[chain]);
                    end
                end
            end
            if (cycle % 500 == 499)
                $display("scan shift: cycle %0d of %0d, %0d mismatches", cycle + 1, cycles, total_errors);
            if (total_errors >= stop_errors && stop_errors > 0) begin
                $display("scan shift: stopped after %0d mismatches", total_errors);
                break;
            end
            #5;
        end

        // Report each chain
        for (int chain = 0; chain < 8; chain++)
            $display("scan shift: chain %0d, length %0d, %0d bits checked, %0d mismatches",
                     chain, chain_length[chain], checked[chain], errors[chain]);
        if (memory_enables > 0)
            $display("scan shift: FAIL %0d SRAM clock edges with an enable high during shift", memory_enables);
        if (miso_errors > 0)
            $display("scan shift: FAIL spi_miso was not %b at %0d strobes with scan_en high", miso_level, miso_errors);
        if (total_errors > 0 || memory_enables > 0) begin
            $display("scan shift: FAIL");
            $fatal(1);
        end
        for (int chain = 0; chain < 8; chain++) begin
            if (checked[chain] < chain_length[chain]) begin
                $display("scan shift: FAIL chain %0d saw only %0d bits", chain, checked[chain]);
                $fatal(1);
            end
        end
        $display("scan shift: PASS");
        $finish;
    end

endmodule
