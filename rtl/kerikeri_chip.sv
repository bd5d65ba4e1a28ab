// Kerikeri-Codec chip with pad ring

module kerikeri_chip #(
    parameter int LANES = 6
) (
    input  wire        sensor_clk,
    input  wire [11:0] sensor_data,
    input  wire        sensor_fval,
    input  wire        sensor_lval,

    output wire        out_clk,
    output wire [15:0] out_data,
    output wire        out_valid,
    output wire        out_sop,

    input  wire        core_clk,
    input  wire        rst_n,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    input  wire        test_mode,
    input  wire        scan_en
);

    // Core side of the pads
    logic        sensor_clk_core;
    logic [11:0] sensor_data_core;
    logic        sensor_fval_core;
    logic        sensor_lval_core;
    logic        out_clk_core;
    logic [15:0] out_data_core;
    logic [15:0] out_data_pad;
    logic        out_valid_core;
    logic        out_sop_core;
    logic        core_clk_core;
    logic        rst_n_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        spi_miso_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic [7:0]  scan_out;

    // Sensor port, west
    sg13g2_IOPadIn u_pad_sensor_data_0 (
        .pad (sensor_data[0]),
        .p2c (sensor_data_core[0])
    );

    sg13g2_IOPadIn u_pad_sensor_data_1 (
        .pad (sensor_data[1]),
        .p2c (sensor_data_core[1])
    );

    sg13g2_IOPadIn u_pad_sensor_data_2 (
        .pad (sensor_data[2]),
        .p2c (sensor_data_core[2])
    );

    sg13g2_IOPadIn u_pad_sensor_data_3 (
        .pad (sensor_data[3]),
        .p2c (sensor_data_core[3])
    );

    sg13g2_IOPadIn u_pad_sensor_data_4 (
        .pad (sensor_data[4]),
        .p2c (sensor_data_core[4])
    );

    sg13g2_IOPadIn u_pad_sensor_data_5 (
        .pad (sensor_data[5]),
        .p2c (sensor_data_core[5])
    );

    sg13g2_IOPadIn u_pad_sensor_data_6 (
        .pad (sensor_data[6]),
        .p2c (sensor_data_core[6])
    );

    sg13g2_IOPadIn u_pad_sensor_data_7 (
        .pad (sensor_data[7]),
        .p2c (sensor_data_core[7])
    );

    sg13g2_IOPadIn u_pad_sensor_data_8 (
        .pad (sensor_data[8]),
        .p2c (sensor_data_core[8])
    );

    sg13g2_IOPadIn u_pad_sensor_data_9 (
        .pad (sensor_data[9]),
        .p2c (sensor_data_core[9])
    );

    sg13g2_IOPadIn u_pad_sensor_data_10 (
        .pad (sensor_data[10]),
        .p2c (sensor_data_core[10])
    );

    sg13g2_IOPadIn u_pad_sensor_data_11 (
        .pad (sensor_data[11]),
        .p2c (sensor_data_core[11])
    );

    sg13g2_IOPadIn u_pad_sensor_clk (
        .pad (sensor_clk),
        .p2c (sensor_clk_core)
    );

    sg13g2_IOPadIn u_pad_sensor_fval (
        .pad (sensor_fval),
        .p2c (sensor_fval_core)
    );

    sg13g2_IOPadIn u_pad_sensor_lval (
        .pad (sensor_lval),
        .p2c (sensor_lval_core)
    );

    // Output port, east
    sg13g2_IOPadOut16mA u_pad_out_data_0 (
        .pad (out_data[0]),
        .c2p (out_data_pad[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_1 (
        .pad (out_data[1]),
        .c2p (out_data_pad[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_2 (
        .pad (out_data[2]),
        .c2p (out_data_pad[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_3 (
        .pad (out_data[3]),
        .c2p (out_data_pad[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_4 (
        .pad (out_data[4]),
        .c2p (out_data_pad[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_5 (
        .pad (out_data[5]),
        .c2p (out_data_pad[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_6 (
        .pad (out_data[6]),
        .c2p (out_data_pad[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_7 (
        .pad (out_data[7]),
        .c2p (out_data_pad[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_8 (
        .pad (out_data[8]),
        .c2p (out_data_pad[8])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_9 (
        .pad (out_data[9]),
        .c2p (out_data_pad[9])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_10 (
        .pad (out_data[10]),
        .c2p (out_data_pad[10])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_11 (
        .pad (out_data[11]),
        .c2p (out_data_pad[11])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_12 (
        .pad (out_data[12]),
        .c2p (out_data_pad[12])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_13 (
        .pad (out_data[13]),
        .c2p (out_data_pad[13])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_14 (
        .pad (out_data[14]),
        .c2p (out_data_pad[14])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_15 (
        .pad (out_data[15]),
        .c2p (out_data_pad[15])
    );

    sg13g2_IOPadOut16mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (out_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (out_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_out_sop (
        .pad (out_sop),
        .c2p (out_sop_core)
    );

    // Clock, reset and SPI, north
    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadOut4mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    // Test pins, south
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    // Supply pads
    // Keep them through synthesis, since no signal reaches them.
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

    // Send the scan chains out on the low output bits in test mode
    assign out_data_pad[7:0] = test_mode_core ? scan_out : out_data_core[7:0];
    assign out_data_pad[15:8] = out_data_core[15:8];

    kerikeri_core #(
        .LANES (LANES)
    ) u_core (
        .core_clk    (core_clk_core),
        .rst_n       (rst_n_core),
        .sensor_clk  (sensor_clk_core),
        .sensor_data (sensor_data_core),
        .sensor_fval (sensor_fval_core),
        .sensor_lval (sensor_lval_core),
        .out_clk     (out_clk_core),
        .out_data    (out_data_core),
        .out_valid   (out_valid_core),
        .out_sop     (out_sop_core),
        .spi_sclk    (spi_sclk_core),
        .spi_cs_n    (spi_cs_n_core),
        .spi_mosi    (spi_mosi_core),
        .spi_miso    (spi_miso_core),
        .test_mode   (test_mode_core),
        .scan_en     (scan_en_core),
        .scan_out    (scan_out)
    );

endmodule
