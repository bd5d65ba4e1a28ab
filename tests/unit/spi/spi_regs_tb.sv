// SPI register file testbench

`timescale 1ns/1ps

module spi_regs_tb;

    localparam real CORE_HALF_PERIOD = 3.75;
    localparam real SPI_HALF_PERIOD = 25.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CHIP_SELECT_GAP = 100.0;

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_LINES = 7'h02;
    localparam logic [6:0] ADDRESS_OFFSET = 7'h03;
    localparam logic [6:0] ADDRESS_GAIN = 7'h04;
    localparam logic [6:0] ADDRESS_RECIP = 7'h05;
    localparam logic [6:0] ADDRESS_BUDGET = 7'h06;
    localparam logic [6:0] ADDRESS_CAP = 7'h07;
    localparam logic [6:0] ADDRESS_STATUS = 7'h08;
    localparam logic [6:0] ADDRESS_DROPS = 7'h09;
    localparam logic [6:0] ADDRESS_FRAMES = 7'h0A;
    localparam logic [6:0] ADDRESS_TABLE = 7'h20;

    logic clock = 1'b0;
    logic chip_reset_n;
    logic core_reset_n;
    logic test_mode = 1'b0;
    logic spi_clock = 1'b0;
    logic spi_cs_n;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic status_overflow = 1'b0;
    logic status_framing = 1'b0;
    logic status_drop = 1'b0;
    logic frame_started = 1'b0;
    logic control_pipeline_reset;
    logic control_receiver_reset;
    logic [10:0] lines;
    logic [11:0] offset;
    logic [11:0] gain;
    logic [15:0] recip;
    logic [10:0] budget;
    logic [7:0] cap;
    logic [395:0] table_values;

    int errors = 0;
    int checks = 0;
    logic [31:0] miso_bits;
    realtime edge_time [1:64];
    logic [15:0] width_mask [0:127];
    logic [15:0] reset_value [0:127];
    logic [15:0] expected [0:127];
    logic writable [0:127];

    // Collision requests from the test sequence
    logic [2:0] status_collision = '0;
    logic drop_collision = 1'b0;
    logic frames_running = 1'b0;
    logic overflow_hold = 1'b0;
    logic framing_hold = 1'b0;
    logic drop_hold = 1'b0;
    logic started_hold = 1'b0;
    int collisions_seen = 0;

    // Record FRAMES for the read-while-counting case
    logic [15:0] frames_history [$];
    realtime frames_time [$];
    logic record_frames = 1'b0;

    // Count register writes after a reset
    logic count_writes = 1'b0;
    int writes_after_reset = 0;

    // Count writes of anything but GAIN = 0x0ABC
    logic check_writes = 1'b0;
    int wrong_writes = 0;

    reset_synchronizer u_core_reset (
        .clock       (clock),
        .reset_n_in  (chip_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    spi_regs u_dut (
        .clock                  (clock),
        .reset_n                (core_reset_n),
        .chip_reset_n           (chip_reset_n),
        .test_mode              (test_mode),
        .spi_clock              (spi_clock),
        .spi_cs_n               (spi_cs_n),
        .spi_mosi               (spi_mosi),
        .spi_miso               (spi_miso),
        .status_overflow        (status_overflow),
        .status_framing         (status_framing),
        .status_drop            (status_drop),
        .frame_started          (frame_started),
        .control_pipeline_reset (control_pipeline_reset),
        .control_receiver_reset (control_receiver_reset),
        .lines                  (lines),
        .offset                 (offset),
        .gain                   (gain),
        .recip                  (recip),
        .budget                 (budget),
        .cap                    (cap),
        .table_values           (table_values)
    );

    always #(CORE_HALF_PERIOD) clock = ~clock;

    // Drive events, also in the cycle of a matching register write
    always @(negedge clock) begin
        status_overflow <= overflow_hold;
        status_framing <= framing_hold;
        status_drop <= drop_hold;
        frame_started <= started_hold | frames_running;
        if (u_dut.register_write && u_dut.request_address == ADDRESS_STATUS && status_collision != 0) begin
            {status_drop, status_framing, status_overflow} <= status_collision;
            collisions_seen++;
        end
        if (u_dut.register_write && u_dut.request_address == ADDRESS_DROPS && drop_collision) begin
            status_drop <= 1'b1;
            collisions_seen++;
        end
    end

    always @(posedge clock) begin
        if (count_writes && u_dut.register_write)
            writes_after_reset++;
        if (check_writes && u_dut.register_write && (u_dut.request_address != ADDRESS_GAIN || u_dut.request_data != 16'h0ABC))
            wrong_writes++;
        if (record_frames) begin
            frames_history.push_back(u_dut.frames);
            frames_time.push_back($realtime);
        end
    end

    task automatic check(input string name, input logic [31:0] seen, input logic [31:0] wanted);
        checks++;
        if (seen !== wanted) begin
            errors++;
            $display("FAIL %s: read %h, expected %h at %0t", name, seen, wanted, $realtime);
        end
    endtask

    // Run one transfer of any length, sampling spi_miso at each rising edge
    task automatic transfer(input logic [63:0] bits, input int count);
        miso_bits = '0;
        spi_cs_n = 1'b0;
        for (int bit_number = 1; bit_number <= count; bit_number++) begin
            spi_mosi = bits[count - bit_number];
            #(SPI_HALF_PERIOD);
            if (bit_number <= 32)
                miso_bits[32 - bit_number] = spi_miso;
            edge_time[bit_number] = $realtime;
            spi_clock = 1'b1;
            #(SPI_HALF_PERIOD);
            spi_clock = 1'b0;
        end
        #(SPI_HALF_PERIOD);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(CHIP_SELECT_GAP);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
        transfer({32'd0, 1'b0, address, 8'd0, data}, 32);
        check("miso on write", miso_bits, 32'd0);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
        transfer({32'd0, 1'b1, address, 8'd0, 16'd0}, 32);
        check("miso first half", miso_bits[31:16], 32'd0);
        data = miso_bits[15:0];
    endtask

    task automatic read_check(input logic [6:0] address, input logic [15:0] wanted);
        logic [15:0] data;
        spi_read(address, data);
        check($sformatf("register 0x%02h", address), data, wanted);
    endtask

    task automatic chip_reset(input realtime length);
        chip_reset_n = 1'b0;
        #(length);
        chip_reset_n = 1'b1;
    endtask

    // Compute the default table and step of the coding algorithm
    function automatic int default_table(input int entry);
        real scale;
        scale = 4095.0 / ($sqrt(4096.0 + 16.0) - 4.0);
        return $rtoi(scale * ($sqrt(128.0 * entry + 16.0) - 4.0) + 0.5);
    endfunction

    function automatic int default_recip();
        real scale;
        scale = 4095.0 / ($sqrt(4096.0 + 16.0) - 4.0);
        return $rtoi(65536.0 / (scale / 4.0) + 0.5);
    endfunction

    // Describe the register map
    task automatic build_map();
        for (int address = 0; address < 128; address++) begin
            width_mask[address] = '0;
            reset_value[address] = '0;
            writable[address] = 1'b0;
        end
        reset_value[ADDRESS_ID] = 16'h4B43;
        width_mask[ADDRESS_CONTROL] = 16'h0003;
        width_mask[ADDRESS_LINES] = 16'h07FF;
        reset_value[ADDRESS_LINES] = 16'd1024;
        width_mask[ADDRESS_OFFSET] = 16'h0FFF;
        width_mask[ADDRESS_GAIN] = 16'h0FFF;
        reset_value[ADDRESS_GAIN] = 16'd1024;
        width_mask[ADDRESS_RECIP] = 16'hFFFF;
        reset_value[ADDRESS_RECIP] = 16'(default_recip());
        width_mask[ADDRESS_BUDGET] = 16'h07FF;
        reset_value[ADDRESS_BUDGET] = 16'd1024;
        width_mask[ADDRESS_CAP] = 16'h00FF;
        reset_value[ADDRESS_CAP] = 16'd144;
        for (int entry = 0; entry <= 32; entry++) begin
            width_mask[ADDRESS_TABLE + entry] = 16'h0FFF;
            reset_value[ADDRESS_TABLE + entry] = 16'(default_table(entry));
        end
        for (int address = 0; address < 128; address++) begin
            writable[address] = width_mask[address] != 0;
            expected[address] = reset_value[address];
        end
    endtask

    function automatic logic [15:0] port_value(input int address);
        case (address)
            ADDRESS_CONTROL: return {14'd0, control_receiver_reset, control_pipeline_reset};
            ADDRESS_LINES:   return {5'd0, lines};
            ADDRESS_OFFSET:  return {4'd0, offset};
            ADDRESS_GAIN:    return {4'd0, gain};
            ADDRESS_RECIP:   return recip;
            ADDRESS_BUDGET:  return {5'd0, budget};
            ADDRESS_CAP:     return {8'd0, cap};
            default:         return {4'd0, table_values[12 * (address - ADDRESS_TABLE) +: 12]};
        endcase
    endfunction

    task automatic check_ports(input string name);
        for (int address = 1; address <= 7; address++)
            check($sformatf("%s port 0x%02h", name, address), port_value(address), expected[address]);
        for (int entry = 0; entry <= 32; entry++)
            check($sformatf("%s table port %0d", name, entry), port_value(ADDRESS_TABLE + entry), expected[ADDRESS_TABLE + entry]);
    endtask

    task automatic check_configuration(input string name);
        for (int address = 0; address < 128; address++)
            if (writable[address])
                read_check(7'(address), expected[address]);
        check_ports(name);
    endtask

    task automatic reset_expected();
        for (int address = 0; address < 128; address++)
            expected[address] = reset_value[address];
    endtask

    task automatic pulse_events(input int count, input logic overflow, input logic framing, input logic drop, input logic started);
        @(negedge clock);
        #0.1;
        overflow_hold = overflow;
        framing_hold = framing;
        drop_hold = drop;
        started_hold = started;
        repeat (count) @(negedge clock);
        #0.1;
        overflow_hold = 1'b0;
        framing_hold = 1'b0;
        drop_hold = 1'b0;
        started_hold = 1'b0;
        @(negedge clock);
    endtask

    initial begin
        logic [15:0] data;
        logic [15:0] value;
        int first_frames;
        bit found;
        realtime earliest_taken = 0.0;

        build_map();

        // Release the first reset
        // spi_cs_n stays high from the start, so only rst_n gives the shifter
        // an edge to reset on when the flops start at random.
        $display("[spi_regs_tb] first transfer after reset");
        chip_reset_n = 1'b1;
        spi_cs_n = 1'b1;
        #1;
        chip_reset_n = 1'b0;
        #(RESET_LENGTH);
        chip_reset_n = 1'b1;
        #(CHIP_SELECT_GAP);
        spi_write(ADDRESS_OFFSET, 16'h0123);
        expected[ADDRESS_OFFSET] = 16'h0123;
        read_check(ADDRESS_OFFSET, 16'h0123);

        // Read every address at its reset value
        $display("[spi_regs_tb] reset values of every address");
        chip_reset(RESET_LENGTH);
        reset_expected();
        #(CHIP_SELECT_GAP);
        check_ports("after reset");
        for (int address = 0; address < 128; address++)
            read_check(7'(address), reset_value[address]);

        // Write and read back every writable register
        $display("[spi_regs_tb] write and read every register");
        for (int address = 0; address < 128; address++) begin
            value = 16'($urandom);
            if (address == ADDRESS_CONTROL)
                value = 16'hFFFC | 16'($urandom_range(0, 3));
            if (address == ADDRESS_STATUS || address == ADDRESS_DROPS)
                continue;
            spi_write(7'(address), value);
            if (writable[address])
                expected[address] = value & width_mask[address];
        end
        for (int address = 0; address < 128; address++)
            if (address != ADDRESS_STATUS && address != ADDRESS_DROPS)
                read_check(7'(address), expected[address]);
        check_ports("after writes");

        // Write all ones and all zeros
        $display("[spi_regs_tb] all ones and all zeros");
        for (int address = 1; address <= 7; address++) begin
            spi_write(7'(address), 16'hFFFF);
            read_check(7'(address), width_mask[address]);
            spi_write(7'(address), 16'h0000);
            read_check(7'(address), 16'h0000);
            expected[address] = 16'h0000;
        end

        // Drive CONTROL bits to the ports
        $display("[spi_regs_tb] CONTROL bits");
        spi_write(ADDRESS_CONTROL, 16'h0001);
        check("pipeline reset", control_pipeline_reset, 1'b1);
        check("receiver reset", control_receiver_reset, 1'b0);
        spi_write(ADDRESS_CONTROL, 16'h0002);
        check("pipeline reset", control_pipeline_reset, 1'b0);
        check("receiver reset", control_receiver_reset, 1'b1);
        spi_write(ADDRESS_CONTROL, 16'h0000);
        check("pipeline reset", control_pipeline_reset, 1'b0);
        check("receiver reset", control_receiver_reset, 1'b0);

        // Ignore short transfers
        $display("[spi_regs_tb] short transfers");
        spi_write(ADDRESS_GAIN, 16'h0456);
        expected[ADDRESS_GAIN] = 16'h0456;
        for (int length = 0; length < 32; length += (length < 8 ? 1 : 5)) begin
            transfer({32'd0, 1'b0, ADDRESS_GAIN, 8'd0, 16'h0ABC} >> (32 - length), length);
            read_check(ADDRESS_GAIN, 16'h0456);
        end
        transfer({32'd0, 1'b0, ADDRESS_GAIN, 8'd0, 16'h0ABC} >> 1, 31);
        read_check(ADDRESS_GAIN, 16'h0456);
        spi_write(ADDRESS_GAIN, 16'h0789);
        read_check(ADDRESS_GAIN, 16'h0789);
        expected[ADDRESS_GAIN] = 16'h0789;

        // Ignore bits after the 32nd
        $display("[spi_regs_tb] long transfer");
        transfer({1'b0, ADDRESS_LINES, 8'd0, 16'd777, 1'b0, ADDRESS_LINES, 8'd0, 16'd555}, 64);
        read_check(ADDRESS_LINES, 16'd777);
        expected[ADDRESS_LINES] = 16'd777;

        // Keep read-only registers
        $display("[spi_regs_tb] read-only and unused addresses");
        spi_write(ADDRESS_ID, 16'h1234);
        read_check(ADDRESS_ID, 16'h4B43);
        spi_write(ADDRESS_FRAMES, 16'h1234);
        read_check(ADDRESS_FRAMES, 16'h0000);
        spi_write(7'h0B, 16'hFFFF);
        spi_write(7'h41, 16'hFFFF);
        spi_write(7'h7F, 16'hFFFF);
        read_check(7'h0B, 16'h0000);
        read_check(7'h41, 16'h0000);
        read_check(7'h7F, 16'h0000);
        check_configuration("read-only writes");

        // Set and clear STATUS bits
        $display("[spi_regs_tb] STATUS");
        pulse_events(1, 1'b1, 1'b0, 1'b0, 1'b0);
        read_check(ADDRESS_STATUS, 16'h0001);
        pulse_events(1, 1'b0, 1'b1, 1'b0, 1'b0);
        pulse_events(1, 1'b0, 1'b0, 1'b1, 1'b0);
        read_check(ADDRESS_STATUS, 16'h0007);
        spi_write(ADDRESS_STATUS, 16'hFFF8);
        read_check(ADDRESS_STATUS, 16'h0007);
        spi_write(ADDRESS_STATUS, 16'h0002);
        read_check(ADDRESS_STATUS, 16'h0005);
        spi_write(ADDRESS_STATUS, 16'h0005);
        read_check(ADDRESS_STATUS, 16'h0000);

        // Let an event win over the clearing write
        $display("[spi_regs_tb] STATUS collisions");
        for (int bit_number = 0; bit_number < 3; bit_number++) begin
            pulse_events(1, 1'b1, 1'b1, 1'b1, 1'b0);
            collisions_seen = 0;
            status_collision = 3'(1 << bit_number);
            spi_write(ADDRESS_STATUS, 16'h0007);
            status_collision = '0;
            check("status collision happened", collisions_seen, 1);
            read_check(ADDRESS_STATUS, 16'(1 << bit_number));
            collisions_seen = 0;
            status_collision = 3'(1 << bit_number);
            spi_write(ADDRESS_STATUS, 16'h0000);
            status_collision = '0;
            check("status collision happened", collisions_seen, 1);
            read_check(ADDRESS_STATUS, 16'(1 << bit_number));
            spi_write(ADDRESS_STATUS, 16'h0007);
            read_check(ADDRESS_STATUS, 16'h0000);
        end
        collisions_seen = 0;
        status_collision = 3'b010;
        spi_write(ADDRESS_STATUS, 16'h0000);
        status_collision = 3'b001;
        spi_write(ADDRESS_STATUS, 16'h0002);
        status_collision = '0;
        check("status collisions happened", collisions_seen, 2);
        read_check(ADDRESS_STATUS, 16'h0001);
        spi_write(ADDRESS_STATUS, 16'h0007);

        // Count drops and clear by any write
        $display("[spi_regs_tb] DROPS");
        spi_write(ADDRESS_DROPS, 16'h0000);
        read_check(ADDRESS_DROPS, 16'd0);
        pulse_events(5, 1'b0, 1'b0, 1'b1, 1'b0);
        read_check(ADDRESS_DROPS, 16'd5);
        read_check(ADDRESS_STATUS, 16'h0004);
        spi_write(ADDRESS_DROPS, 16'h1234);
        read_check(ADDRESS_DROPS, 16'd0);
        pulse_events(3, 1'b0, 1'b0, 1'b1, 1'b0);
        collisions_seen = 0;
        drop_collision = 1'b1;
        spi_write(ADDRESS_DROPS, 16'h0000);
        drop_collision = 1'b0;
        check("drop collision happened", collisions_seen, 1);
        read_check(ADDRESS_DROPS, 16'd0);
        read_check(ADDRESS_STATUS, 16'h0004);
        spi_write(ADDRESS_STATUS, 16'h0004);

        // Saturate the drop count
        $display("[spi_regs_tb] DROPS saturation");
        pulse_events(65534, 1'b0, 1'b0, 1'b1, 1'b0);
        read_check(ADDRESS_DROPS, 16'hFFFE);
        pulse_events(3, 1'b0, 1'b0, 1'b1, 1'b0);
        read_check(ADDRESS_DROPS, 16'hFFFF);
        spi_write(ADDRESS_DROPS, 16'h0000);
        read_check(ADDRESS_DROPS, 16'h0000);
        spi_write(ADDRESS_STATUS, 16'h0004);

        // Count frames and wrap
        $display("[spi_regs_tb] FRAMES");
        pulse_events(7, 1'b0, 1'b0, 1'b0, 1'b1);
        read_check(ADDRESS_FRAMES, 16'd7);
        pulse_events(65535, 1'b0, 1'b0, 1'b0, 1'b1);
        read_check(ADDRESS_FRAMES, 16'd6);
        read_check(ADDRESS_STATUS, 16'h0000);

        // Read FRAMES while it counts every cycle
        $display("[spi_regs_tb] FRAMES read while counting");
        for (int trial = 0; trial < 8; trial++) begin
            frames_history.delete();
            frames_time.delete();
            #($urandom_range(0, 7));
            record_frames = 1'b1;
            frames_running = 1'b1;
            spi_read(ADDRESS_FRAMES, data);
            frames_running = 1'b0;
            record_frames = 1'b0;
            found = 1'b0;
            for (int index = 0; index < frames_history.size(); index++)
                if (frames_time[index] > edge_time[8] && frames_time[index] < edge_time[16] && frames_history[index] == data)
                    found = 1'b1;
            checks++;
            if (!found) begin
                errors++;
                $display("FAIL FRAMES read %h is not a value between the 8th and 16th bits", data);
            end
        end

        // Reset registers and counters by rst_n
        $display("[spi_regs_tb] rst_n clears every register");
        pulse_events(2, 1'b1, 1'b1, 1'b1, 1'b1);
        spi_write(ADDRESS_CONTROL, 16'h0003);
        chip_reset(RESET_LENGTH);
        check("pipeline reset in rst_n", control_pipeline_reset, 1'b0);
        reset_expected();
        #(CHIP_SELECT_GAP);
        for (int address = 0; address < 128; address++)
            read_check(7'(address), reset_value[address]);

        // Ignore the rest of a transfer that rst_n interrupts
        // The 64-bit transfer holds two writes, so a shifter that left reset
        // early would still see 32 bits after the reset.
        $display("[spi_regs_tb] rst_n in each bit of a transfer");
        for (int bit_number = 1; bit_number <= 40; bit_number++) begin
            writes_after_reset = 0;
            fork
                transfer({1'b0, ADDRESS_OFFSET, 8'd0, 16'h0ACE, 1'b0, ADDRESS_OFFSET, 8'd0, 16'h0ACE}, 64);
                begin
                    #(2.0 * SPI_HALF_PERIOD * (bit_number - 1) + 10.0);
                    chip_reset(RESET_LENGTH);
                    count_writes = 1'b1;
                end
            join
            #(RESET_LENGTH);
            count_writes = 1'b0;
            check("writes after rst_n", writes_after_reset, 0);
            read_check(ADDRESS_OFFSET, 16'h0000);
            spi_write(ADDRESS_CAP, 16'(bit_number));
            read_check(ADDRESS_CAP, 16'(bit_number));
        end

        // Start a write at each offset of spi_cs_n against the rise of rst_n
        // A transfer that starts after rst_n rises must be taken and one that
        // starts before must be ignored. At the same instant either is right,
        // but nothing else may be written.
        $display("[spi_regs_tb] spi_cs_n falling around the rise of rst_n");
        for (int step = -24; step <= 8; step++) begin
            realtime offset;
            offset = 2.5 * step;
            wrong_writes = 0;
            fork
                chip_reset(RESET_LENGTH);
                begin
                    #(RESET_LENGTH + offset);
                    check_writes = 1'b1;
                    transfer({32'd0, 1'b0, ADDRESS_GAIN, 8'd0, 16'h0ABC}, 32);
                end
            join
            #(CHIP_SELECT_GAP);
            check_writes = 1'b0;
            check($sformatf("wrong writes at offset %0.1f ns", offset), wrong_writes, 0);
            spi_read(ADDRESS_GAIN, data);
            if (offset > 0.0)
                check($sformatf("write taken at offset %0.1f ns", offset), data, 16'h0ABC);
            else if (offset < 0.0)
                check($sformatf("write ignored at offset %0.1f ns", offset), data, 16'd1024);
            else if (data != 16'h0ABC)
                check($sformatf("write at offset %0.1f ns", offset), data, 16'd1024);
            if (data == 16'h0ABC && offset < earliest_taken)
                earliest_taken = offset;
        end
        $display("[spi_regs_tb] earliest spi_cs_n fall taken: %0.1f ns from the rise of rst_n", earliest_taken);

        // Start a write in the last two core cycles of rst_n, and just after it
        // The chip-select synchronizer still shows the high level from before the
        // fall there, so a write that began inside the reset would be armed.
        $display("[spi_regs_tb] spi_cs_n falling within two core cycles of the rise of rst_n");
        for (int step = -32; step <= 8; step++) begin
            realtime offset;
            offset = 0.47 * step;
            if (step == 0)
                continue;
            fork
                chip_reset(RESET_LENGTH);
                begin
                    #(RESET_LENGTH + offset);
                    transfer({32'd0, 1'b0, ADDRESS_LINES, 8'd0, 16'd5}, 32);
                end
            join
            spi_read(ADDRESS_LINES, data);
            check($sformatf("LINES after a write at offset %0.2f ns", offset), data, offset < 0.0 ? 16'd1024 : 16'd5);
        end

        // Reset in each core cycle of the write handshake
        $display("[spi_regs_tb] rst_n in each cycle of the handshake");
        for (int cycle = 0; cycle < 8; cycle++) begin
            fork
                transfer({32'd0, 1'b0, ADDRESS_BUDGET, 8'd0, 16'd77}, 32);
                begin
                    #(2.0 * SPI_HALF_PERIOD * 31 + 2.0 * CORE_HALF_PERIOD * cycle);
                    chip_reset(RESET_LENGTH);
                end
            join
            #(RESET_LENGTH);
            read_check(ADDRESS_BUDGET, 16'd1024);
            spi_write(ADDRESS_BUDGET, 16'(cycle + 1));
            read_check(ADDRESS_BUDGET, 16'(cycle + 1));
        end

        // Reset in each core cycle of the read handshake
        $display("[spi_regs_tb] rst_n in each cycle of a read");
        spi_write(ADDRESS_CAP, 16'd99);
        for (int cycle = 0; cycle < 8; cycle++) begin
            fork
                spi_read(ADDRESS_CAP, data);
                begin
                    #(2.0 * SPI_HALF_PERIOD * 7 + 2.0 * CORE_HALF_PERIOD * cycle);
                    chip_reset(RESET_LENGTH);
                end
            join
            #(RESET_LENGTH);
            check("read cut by reset", data, 16'd0);
            read_check(ADDRESS_CAP, 16'd144);
            spi_write(ADDRESS_CAP, 16'd99);
        end

        if (errors == 0)
            $display("PASS spi_regs_tb: %0d checks", checks);
        else
            $display("FAIL spi_regs_tb: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        $display("FAIL spi_regs_tb: time-out");
        $finish;
    end

endmodule
