// SPI register file

module spi_regs (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             chip_reset_n,
    input  logic             test_mode,
    input  logic             spi_clock,
    input  logic             spi_cs_n,
    input  logic             spi_mosi,
    output logic             spi_miso,
    input  logic             status_overflow,
    input  logic             status_framing,
    input  logic             status_drop,
    input  logic             frame_started,
    output logic             control_pipeline_reset,
    output logic             control_receiver_reset,
    output logic [10:0]      lines,
    output logic [11:0]      offset,
    output logic [11:0]      gain,
    output logic [15:0]      recip,
    output logic [10:0]      budget,
    output logic [7:0]       cap,
    output logic [395:0]     table_values
);

    `include "stabilizer_defaults.svh"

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
    localparam logic [6:0] ADDRESS_TABLE_FIRST = 7'h20;
    localparam logic [6:0] ADDRESS_TABLE_LAST = 7'h40;
    localparam logic [15:0] IDENTIFICATION = 16'h4B43;

    // Shifter state, spi_clock domain
    logic        shifter_reset_n;
    logic        transfer_started;
    logic [5:0]  bit_count;
    logic [14:0] shift_in;
    logic        read_transfer;
    logic [15:0] shift_out;
    logic        acknowledge_spi;
    logic [7:0]  header;
    logic        header_edge;
    logic        load_edge;
    logic        last_edge;

    // Request held for the core, spi_clock domain
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [15:0] request_data;

    // Handshake, core domain
    logic        chip_select_clear_n;
    logic        chip_select_high;
    logic        shifter_armed;
    logic        request_core;
    logic        request_seen;
    logic        request_pending;
    logic        register_write;
    logic        register_read;
    logic        acknowledge_toggle;
    logic [15:0] read_hold;
    logic [15:0] read_value;

    // Register file, core domain
    logic [1:0]  control;
    logic [2:0]  status;
    logic [15:0] drops;
    logic [15:0] frames;
    logic [2:0]  status_events;
    logic [5:0]  table_index;
    logic        table_address;

    // Hold the shifter in reset between transfers
    // A transfer that was running when rst_n rose stays ignored until the core
    // has seen spi_cs_n high. Test mode leaves rst_n alone in control.
    assign shifter_reset_n = test_mode ? chip_reset_n : chip_reset_n & ~spi_cs_n & shifter_armed;

    // Mark the first edge of each transfer
    // Only this flop is reset by spi_cs_n. The others restart at the first edge
    // and are reset by rst_n, so they start clean even in a simulation whose
    // flops start at random and in which spi_cs_n never falls before the first
    // transfer.
    always_ff @(posedge spi_clock or negedge shifter_reset_n) begin
        if (!shifter_reset_n)
            transfer_started <= 1'b0;
        else
            transfer_started <= 1'b1;
    end

    // Count rising edges
    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            bit_count <= '0;
        else if (!transfer_started)
            bit_count <= 6'd1;
        else if (bit_count != 6'd32)
            bit_count <= bit_count + 6'd1;
    end

    assign header_edge = transfer_started && bit_count == 6'd7;
    assign load_edge = transfer_started && bit_count == 6'd15;
    assign last_edge = transfer_started && bit_count == 6'd31;
    assign header = {shift_in[6:0], spi_mosi};

    // Shift in the command and data bits
    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            shift_in <= '0;
        else
            shift_in <= {shift_in[13:0], spi_mosi};
    end

    // Note the transfer kind at the 8th bit
    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            read_transfer <= 1'b0;
        else if (header_edge)
            read_transfer <= header[7];
    end

    // Bring the core acknowledge into the shifter
    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clock    (spi_clock),
        .reset_n  (chip_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_spi)
    );

    // Load read data at the 16th edge, then shift it out
    // The read hold register is stable once the acknowledge matches the request,
    // so it crosses here without its own synchronizer.
    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            shift_out <= '0;
        else if (!transfer_started)
            shift_out <= '0;
        else if (load_edge)
            shift_out <= (read_transfer && acknowledge_spi == request_toggle) ? read_hold : 16'd0;
        else
            shift_out <= {shift_out[14:0], 1'b0};
    end

    // Drive 0 from the fall of spi_cs_n to the first edge
    assign spi_miso = shift_out[15] & transfer_started;

    // Hold each request for the core
    // These flops are reset by rst_n alone so that the request survives the
    // rise of spi_cs_n after the last bit.
    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
        end else if (header_edge && header[7]) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
        end else if (last_edge && !read_transfer) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
        end
    end

    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            request_address <= '0;
        else if (header_edge)
            request_address <= header[6:0];
    end

    always_ff @(posedge spi_clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            request_data <= '0;
        else if (last_edge && !read_transfer)
            request_data <= {shift_in[14:0], spi_mosi};
    end

    // Arm the shifter once spi_cs_n is seen high after reset
    // The synchronizer tracks spi_cs_n through the chip reset, and the arming
    // flop is released by rst_n itself. A transfer that starts as rst_n rises is
    // then armed within two core cycles, before its first edge. A fall of
    // spi_cs_n while rst_n is low clears the synchronizer at once, because its
    // stages would still show the high level for two cycles and arm a transfer
    // that began inside the reset.
    assign chip_select_clear_n = test_mode ? chip_reset_n : chip_reset_n | spi_cs_n;

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_chip_select_sync (
        .clock    (clock),
        .reset_n  (chip_select_clear_n),
        .data_in  (spi_cs_n),
        .data_out (chip_select_high)
    );

    always_ff @(posedge clock or negedge chip_reset_n) begin
        if (!chip_reset_n)
            shifter_armed <= 1'b0;
        else if (chip_select_high)
            shifter_armed <= 1'b1;
    end

    // Bring the request toggle into the core
    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (request_toggle),
        .data_out (request_core)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_core;
    end

    assign request_pending = request_core != request_seen;
    assign register_write = request_pending & request_write;
    assign register_read = request_pending & ~request_write;

    // Acknowledge every request
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            acknowledge_toggle <= 1'b0;
        else if (request_pending)
            acknowledge_toggle <= ~acknowledge_toggle;
    end

    // Decode the table address
    assign table_address = request_address >= ADDRESS_TABLE_FIRST && request_address <= ADDRESS_TABLE_LAST;
    assign table_index = 6'(request_address - ADDRESS_TABLE_FIRST);

    // Select the read value
    always_comb begin
        read_value = '0;
        case (request_address)
            ADDRESS_ID:      read_value = IDENTIFICATION;
            ADDRESS_CONTROL: read_value = {14'd0, control};
            ADDRESS_LINES:   read_value = {5'd0, lines};
            ADDRESS_OFFSET:  read_value = {4'd0, offset};
            ADDRESS_GAIN:    read_value = {4'd0, gain};
            ADDRESS_RECIP:   read_value = recip;
            ADDRESS_BUDGET:  read_value = {5'd0, budget};
            ADDRESS_CAP:     read_value = {8'd0, cap};
            ADDRESS_STATUS:  read_value = {13'd0, status};
            ADDRESS_DROPS:   read_value = drops;
            ADDRESS_FRAMES:  read_value = frames;
            default: begin
                if (table_address)
                    read_value = {4'd0, table_values[12 * table_index +: 12]};
            end
        endcase
    end

    // Capture the read value in one core cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            read_hold <= '0;
        else if (register_read)
            read_hold <= read_value;
    end

    // Write the configuration registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            control <= '0;
            lines <= 11'd1024;
            offset <= '0;
            gain <= 12'd1024;
            recip <= RECIP_DEFAULT;
            budget <= 11'd1024;
            cap <= 8'd144;
        end else if (register_write) begin
            case (request_address)
                ADDRESS_CONTROL: control <= request_data[1:0];
                ADDRESS_LINES:   lines <= request_data[10:0];
                ADDRESS_OFFSET:  offset <= request_data[11:0];
                ADDRESS_GAIN:    gain <= request_data[11:0];
                ADDRESS_RECIP:   recip <= request_data;
                ADDRESS_BUDGET:  budget <= request_data[10:0];
                ADDRESS_CAP:     cap <= request_data[7:0];
                default: ;
            endcase
        end
    end

    // Write the square-root table
    for (genvar entry = 0; entry <= 32; entry++) begin : g_table
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n)
                table_values[12 * entry +: 12] <= TABLE_DEFAULT[12 * entry +: 12];
            else if (register_write && table_address && table_index == 6'(entry))
                table_values[12 * entry +: 12] <= request_data[11:0];
        end
    end

    assign control_pipeline_reset = control[0];
    assign control_receiver_reset = control[1];

    // Set status bits, clear on a write of 1
    // An event in the cycle of the clearing write keeps its bit set.
    assign status_events = {status_drop, status_framing, status_overflow};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            status <= '0;
        else if (register_write && request_address == ADDRESS_STATUS)
            status <= (status & ~request_data[2:0]) | status_events;
        else
            status <= status | status_events;
    end

    // Count drops, saturating
    // A write clears the count and wins over a drop in the same cycle.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            drops <= '0;
        else if (register_write && request_address == ADDRESS_DROPS)
            drops <= '0;
        else if (status_drop && drops != 16'hFFFF)
            drops <= drops + 16'd1;
    end

    // Count frames, wrapping
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            frames <= '0;
        else if (frame_started)
            frames <= frames + 16'd1;
    end

endmodule
