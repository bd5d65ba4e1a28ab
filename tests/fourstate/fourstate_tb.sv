// Four-state check of the chip outputs after reset

`timescale 1ns/1ps

module fourstate_tb;

    localparam realtime CORE_PERIOD = 7.5;
    localparam realtime SENSOR_PERIOD = 20.0;
    localparam realtime SPI_PERIOD = 50.0;
    localparam realtime DRIVE_DELAY = 2.0;
    localparam int BLANK_PAIRS = 32;

    // Pads
    logic sensor_clk = 1'b0;
    logic [11:0] sensor_data = 12'd0;
    logic sensor_fval = 1'b0;
    logic sensor_lval = 1'b0;
    wire out_clk;
    wire [15:0] out_data;
    wire out_valid;
    wire out_sop;
    logic core_clk = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire spi_miso;

    kerikeri_chip dut (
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
        .test_mode   (1'b0),
        .scan_en     (1'b0)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #(SENSOR_PERIOD / 2.0) sensor_clk = ~sensor_clk;
    end

    // Check the outputs on both core edges once reset has ended
    bit checking = 0;
    int unknowns = 0;
    int words = 0;
    int edges = 0;

    always @(core_clk) begin
        if (checking) begin
            edges++;
            // Reduce the outputs to one bit, which is unknown when any of them is
            if ((^{out_valid, out_sop, out_clk, spi_miso, out_data}) === 1'bx) begin
                unknowns++;
                if (unknowns <= 10)
                    $display("unknown output at %0.1f ns: out_valid %b out_sop %b out_clk %b spi_miso %b out_data %b",
                             $realtime, out_valid, out_sop, out_clk, spi_miso, out_data);
            end
        end
    end

    always @(posedge out_clk) begin
        if (checking && out_valid === 1'b1) words++;
    end

    task automatic spi_transfer(input logic [31:0] command, output logic [15:0] read_data);
        logic [31:0] sampled;
        spi_cs_n = 1'b0;
        for (int i = 0; i < 32; i++) begin
            spi_mosi = command[31 - i];
            #(SPI_PERIOD / 2.0);
            sampled[31 - i] = spi_miso;
            spi_sclk = 1'b1;
            #(SPI_PERIOD / 2.0);
            spi_sclk = 1'b0;
        end
        #(SPI_PERIOD / 2.0);
        spi_cs_n = 1'b1;
        #(100.0);
        read_data = sampled[15:0];
    endtask

    task automatic sensor_pair(input bit fval, input bit lval, input logic [11:0] first, input logic [11:0] second);
        @(negedge sensor_clk);
        #(DRIVE_DELAY);
        sensor_fval = fval;
        sensor_lval = lval;
        sensor_data = first;
        @(posedge sensor_clk);
        #(DRIVE_DELAY);
        sensor_data = second;
    endtask

    initial begin
        logic [15:0] value;

        // Reset, unless the run is the check's own failing case
        if ($test$plusargs("skip_reset")) begin
            $display("skipping the reset, so this run must fail");
            #(20.0);
        end else begin
            #(20.0);
            rst_n = 1'b0;
            #(100.0);
            rst_n = 1'b1;
        end
        checking = 1;
        $display("[%0.1f us] reset ended, checking outputs", $realtime / 1000.0);

        // Configure two lines and read the ID
        spi_transfer({1'b0, 7'h02, 8'h00, 16'd2}, value);
        spi_transfer({1'b1, 7'h00, 8'h00, 16'd0}, value);
        $display("[%0.1f us] ID reads %h", $realtime / 1000.0, value);
        #(1000.0);

        // Send one frame of two ramp lines
        sensor_pair(1'b1, 1'b0, 12'd0, 12'd0);
        for (int y = 0; y < 2; y++) begin
            for (int p = 0; p < 512; p++) begin
                sensor_pair(1'b1, 1'b1, 12'(8 * p + 3 * y), 12'(8 * p + 4 + 3 * y));
            end
            for (int p = 0; p < BLANK_PAIRS; p++) sensor_pair(1'b1, 1'b0, 12'd0, 12'd0);
            $display("[%0.1f us] line %0d sent", $realtime / 1000.0, y);
        end
        sensor_pair(1'b0, 1'b0, 12'd0, 12'd0);

        // Let the frame's packets out
        for (int step = 0; step < 6; step++) begin
            #(10000.0);
            $display("[%0.1f us] %0d output words, %0d unknown samples in %0d edges", $realtime / 1000.0, words, unknowns, edges);
        end
        spi_transfer({1'b1, 7'h0A, 8'h00, 16'd0}, value);
        $display("[%0.1f us] FRAMES reads %h", $realtime / 1000.0, value);

        if (unknowns == 0 && words > 0) $display("FOURSTATE PASS");
        else if (unknowns == 0) $display("FOURSTATE FAIL: no output word came, so the outputs were not seen active");
        else $display("FOURSTATE FAIL: %0d samples with an unknown output", unknowns);
        $finish;
    end

    // Watchdog
    initial begin
        #(200000.0);
        $display("FOURSTATE FAIL: watchdog");
        $finish;
    end

endmodule
