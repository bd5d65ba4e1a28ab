// Chip top testbench

`timescale 1ns/1ps

module chip_tb;

    localparam real CORE_HALF_PERIOD = 3.75;
    localparam real SENSOR_HALF_PERIOD = 10.0;
    localparam real SPI_HALF_PERIOD = 25.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CHIP_SELECT_GAP = 100.0;

    logic        sensor_clk = 1'b0;
    logic [11:0] sensor_data;
    logic        sensor_fval;
    logic        sensor_lval;
    wire         out_clk;
    wire  [15:0] out_data;
    wire         out_valid;
    wire         out_sop;
    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        test_mode;
    logic        scan_en;

    int errors = 0;
    int checks = 0;
    logic [31:0] miso_bits;

    kerikeri_chip u_dut (
        .sensor_clk  (sensor_clk),
        .sensor_data (sensor_data),
        .sensor_fval (sensor_fval),
        .sensor_lval (sensor_lval),
        .out_clk     (out_clk),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_sop     (out_sop),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
    always #(SENSOR_HALF_PERIOD) sensor_clk = ~sensor_clk;

    task automatic check(input string name, input logic [31:0] seen, input logic [31:0] wanted);
        checks++;
        if (seen !== wanted) begin
            errors++;
            $display("FAIL %s: seen %h, expected %h at %0t", name, seen, wanted, $realtime);
        end
    endtask

    task automatic transfer(input logic [31:0] bits);
        miso_bits = '0;
        spi_cs_n = 1'b0;
        for (int bit_number = 31; bit_number >= 0; bit_number--) begin
            spi_mosi = bits[bit_number];
            #(SPI_HALF_PERIOD);
            miso_bits[bit_number] = spi_miso;
            spi_sclk = 1'b1;
            #(SPI_HALF_PERIOD);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF_PERIOD);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(CHIP_SELECT_GAP);
    endtask

    task automatic read_check(input logic [6:0] address, input logic [15:0] wanted);
        transfer({1'b1, address, 8'd0, 16'd0});
        check($sformatf("read 0x%02h", address), miso_bits, {16'd0, wanted});
    endtask

    // Count out_clk edges against core clock edges
    task automatic check_out_clk(input string name);
        int rising = 0;
        repeat (40) begin
            @(posedge core_clk);
            #1;
            if (out_clk === 1'b1)
                rising++;
        end
        check({name, " out_clk at half rate"}, rising, 20);
    endtask

    initial begin
        // Start every input unknown, then assert rst_n
        $display("[chip_tb] reset");
        #1;
        rst_n = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        sensor_data = '0;
        sensor_fval = 1'b0;
        sensor_lval = 1'b0;
        #(RESET_LENGTH);
        check("out_clk held in reset", out_clk, 1'b0);
        rst_n = 1'b1;
        #(CHIP_SELECT_GAP);

        // Check the outputs are known after reset
        $display("[chip_tb] outputs after reset");
        check("out_valid", out_valid, 1'b0);
        check("out_sop", out_sop, 1'b0);
        check("out_data", out_data, 16'd0);
        check("spi_miso", spi_miso, 1'b0);
        check_out_clk("functional");

        // Reach the registers through the pads
        $display("[chip_tb] SPI through the pads");
        read_check(7'h00, 16'h4B43);
        read_check(7'h02, 16'd1024);
        transfer({1'b0, 7'h07, 8'd0, 16'd200});
        read_check(7'h07, 16'd200);

        // Hold the pipeline and receiver in reset from CONTROL
        $display("[chip_tb] soft resets");
        check("pipeline running", u_dut.u_core.pipeline_reset_n, 1'b1);
        check("receiver running", u_dut.u_core.receiver_reset_n, 1'b1);
        transfer({1'b0, 7'h01, 8'd0, 16'h0001});
        check("pipeline reset", u_dut.u_core.pipeline_reset_n, 1'b0);
        check("receiver running", u_dut.u_core.receiver_reset_n, 1'b1);
        check("sensor domain running", u_dut.u_core.sensor_reset_n, 1'b1);
        check_out_clk("pipeline reset");
        check("out_valid in pipeline reset", out_valid, 1'b0);
        transfer({1'b0, 7'h01, 8'd0, 16'h0002});
        check("pipeline released", u_dut.u_core.pipeline_reset_n, 1'b1);
        check("receiver reset", u_dut.u_core.receiver_reset_n, 1'b0);
        check("sensor domain reset", u_dut.u_core.sensor_reset_n, 1'b0);
        transfer({1'b0, 7'h01, 8'd0, 16'h0000});
        check("receiver released", u_dut.u_core.receiver_reset_n, 1'b1);
        check("sensor domain released", u_dut.u_core.sensor_reset_n, 1'b1);
        read_check(7'h07, 16'd200);

        // Reset the registers with rst_n
        $display("[chip_tb] rst_n resets the registers");
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        #(CHIP_SELECT_GAP);
        read_check(7'h07, 16'd144);

        // Put the scan outputs on the low output bits
        $display("[chip_tb] test mode");
        transfer({1'b0, 7'h01, 8'd0, 16'h0003});
        test_mode = 1'b1;
        #1;
        check("scan outputs", out_data[7:0], 8'd0);
        check("reset bypass of the pipeline", u_dut.u_core.pipeline_reset_n, 1'b1);
        check("reset bypass of the receiver", u_dut.u_core.receiver_reset_n, 1'b1);
        check("reset bypass of the sensor domain", u_dut.u_core.sensor_reset_n, 1'b1);
        rst_n = 1'b0;
        #1;
        check("rst_n reaches the core reset", u_dut.u_core.core_reset_n, 1'b0);
        check("rst_n reaches the pipeline", u_dut.u_core.pipeline_reset_n, 1'b0);
        check("rst_n reaches the sensor domain", u_dut.u_core.sensor_reset_n, 1'b0);
        rst_n = 1'b1;
        #1;
        check("core reset follows rst_n", u_dut.u_core.core_reset_n, 1'b1);

        // Shift the sensor and SPI domains with the core clock
        $display("[chip_tb] shift clocks");
        scan_en = 1'b1;
        #(CORE_HALF_PERIOD * 4);
        @(posedge core_clk);
        #0.1;
        check("group 3 clock in shift", u_dut.u_core.group_clock[3], 1'b1);
        check("sensor clock in shift", u_dut.u_core.sensor_clock, 1'b1);
        check("SPI clock in shift", u_dut.u_core.spi_clock, 1'b1);
        @(negedge core_clk);
        #0.1;
        check("group 0 clock in shift", u_dut.u_core.group_clock[0], 1'b0);
        check("sensor clock in shift", u_dut.u_core.sensor_clock, 1'b0);
        check("SPI clock in shift", u_dut.u_core.spi_clock, 1'b0);
        scan_en = 1'b0;
        test_mode = 1'b0;

        if (errors == 0)
            $display("PASS chip_tb: %0d checks", checks);
        else
            $display("FAIL chip_tb: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    // Stop a hung run
    initial begin
        #1ms;
        $display("FAIL chip_tb: time-out");
        $finish;
    end

endmodule
