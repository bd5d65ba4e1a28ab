// Cell wrapper testbench

`timescale 1ns/1ps

module cells_tb;

    logic clock = 1'b0;
    logic enable = 1'b0;
    logic write = 1'b0;
    logic shift = 1'b0;
    logic [7:0] address = '0;
    logic [63:0] write_data = '0;
    logic [63:0] read_data_wide;
    logic [31:0] read_data_narrow;
    logic [31:0] read_data_two_port;
    logic read_enable = 1'b0;
    logic [7:0] read_address = '0;
    logic gate_enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clock;
    logic mux_select = 1'b0;
    logic mux_out;
    logic delayed_clock;
    logic reset_n = 1'b0;
    logic sync_in = 1'b0;
    logic sync_out;
    logic test_mode = 1'b0;
    logic reset_n_out;
    logic latch_in = 1'b0;
    logic latch_out;
    logic scan_in = 1'b0;
    logic scan_out;
    int errors = 0;
    int gated_edges = 0;

    sram_1p_256x64 u_sram_wide (
        .clock      (clock),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data_wide),
        .shift      (shift)
    );

    sram_1p_256x32 u_sram_narrow (
        .clock      (clock),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[31:0]),
        .read_data  (read_data_narrow),
        .shift      (shift)
    );

    sram_2p_256x32 u_sram_two_port (
        .write_clock   (clock),
        .write_enable  (enable & write),
        .write_address (address),
        .write_data    (write_data[63:32]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_two_port),
        .shift         (shift)
    );

    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
    );

    clock_mux u_clock_mux (
        .clock_0   (clock),
        .clock_1   (1'b1),
        .select    (mux_select),
        .clock_out (mux_out)
    );

    stagger_delay #(
        .STAGES (3)
    ) u_stagger_delay (
        .clock_in  (clock),
        .clock_out (delayed_clock)
    );

    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_synchronizer (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (sync_in),
        .data_out (sync_out)
    );

    reset_synchronizer u_reset_synchronizer (
        .clock       (clock),
        .reset_n_in  (reset_n),
        .test_mode   (test_mode),
        .reset_n_out (reset_n_out)
    );

    lockup_latch u_lockup_latch (
        .clock    (clock),
        .data_in  (latch_in),
        .data_out (latch_out)
    );

    scan_port u_scan_port (
        .data_in  (scan_in),
        .data_out (scan_out)
    );

    always #5 clock = ~clock;

    always @(posedge gated_clock) gated_edges++;

    task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
        if (seen !== expected) begin
            $display("FAIL %s: seen %h, expected %h", name, seen, expected);
            errors++;
        end
    endtask

    task automatic memory_access(input logic do_write, input logic [7:0] where, input logic [63:0] value);
        @(negedge clock);
        enable = 1'b1;
        write = do_write;
        address = where;
        write_data = value;
        @(negedge clock);
        enable = 1'b0;
        write = 1'b0;
    endtask

    initial begin
        // Write and read the single-port macros
        $display("single-port SRAM");
        memory_access(1'b1, 8'd3, 64'h0123_4567_89ab_cdef);
        memory_access(1'b1, 8'd200, 64'hfeed_face_dead_beef);
        memory_access(1'b0, 8'd3, '0);
        check("1p 64 read", read_data_wide, 64'h0123_4567_89ab_cdef);
        check("1p 32 read", read_data_narrow, 64'h89ab_cdef);
        memory_access(1'b0, 8'd200, '0);
        check("1p 64 read", read_data_wide, 64'hfeed_face_dead_beef);

        // Hold read data while the macro is idle
        repeat (3) @(negedge clock);
        check("1p 64 hold", read_data_wide, 64'hfeed_face_dead_beef);

        // Block a write during shift
        $display("shift blocks access");
        shift = 1'b1;
        memory_access(1'b1, 8'd3, 64'h0);
        shift = 1'b0;
        memory_access(1'b0, 8'd3, '0);
        check("1p 64 after shift", read_data_wide, 64'h0123_4567_89ab_cdef);

        // Read the two-port macro
        $display("two-port SRAM");
        @(negedge clock);
        read_enable = 1'b1;
        read_address = 8'd200;
        @(negedge clock);
        read_enable = 1'b0;
        check("2p read", read_data_two_port, 64'hfeed_face);

        // Gate the clock
        $display("clock gate");
        gated_edges = 0;
        repeat (4) @(negedge clock);
        check("gate off", gated_edges, 0);
        gate_enable = 1'b1;
        repeat (4) @(negedge clock);
        check("gate on", gated_edges, 4);
        gate_enable = 1'b0;
        test_enable = 1'b1;
        gated_edges = 0;
        repeat (4) @(negedge clock);
        check("gate test enable", gated_edges, 4);
        test_enable = 1'b0;

        // Select with the clock mux
        $display("clock mux and delay");
        @(negedge clock);
        #1;
        check("mux clock 0", mux_out, 1'b0);
        check("delay follows", delayed_clock, clock);
        mux_select = 1'b1;
        #1;
        check("mux clock 1", mux_out, 1'b1);

        // Synchronize with two flops
        $display("synchronizers");
        check("sync reset value", sync_out, 1'b1);
        check("reset sync held", reset_n_out, 1'b0);
        @(negedge clock);
        reset_n = 1'b1;
        @(negedge clock);
        check("reset sync first edge", reset_n_out, 1'b0);
        @(negedge clock);
        check("reset sync second edge", reset_n_out, 1'b1);
        check("sync first value", sync_out, 1'b0);
        sync_in = 1'b1;
        @(negedge clock);
        check("sync one edge", sync_out, 1'b0);
        @(negedge clock);
        check("sync two edges", sync_out, 1'b1);
        reset_n = 1'b0;
        #1;
        check("reset sync asserts at once", reset_n_out, 1'b0);
        test_mode = 1'b1;
        reset_n = 1'b1;
        #1;
        check("reset sync bypass", reset_n_out, 1'b1);

        // Hold the latch while the clock is high
        $display("lockup latch and scan port");
        @(negedge clock);
        latch_in = 1'b1;
        #1;
        check("latch open", latch_out, 1'b1);
        @(posedge clock);
        #1;
        latch_in = 1'b0;
        #1;
        check("latch closed", latch_out, 1'b1);
        scan_in = 1'b1;
        #1;
        check("scan port", scan_out, 1'b1);

        if (errors == 0)
            $display("PASS cells_tb");
        else
            $display("FAIL cells_tb: %0d errors", errors);
        $finish;
    end

endmodule
