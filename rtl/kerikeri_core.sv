// Kerikeri-Codec core

module kerikeri_core #(
    parameter int LANES = 6,
    parameter int GROUP_0_LANES = LANES / 3,
    parameter int GROUP_1_LANES = (LANES + 1) / 3
) (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic        sensor_clk,
    input  logic [11:0] sensor_data,
    input  logic        sensor_fval,
    input  logic        sensor_lval,

    output logic        out_clk,
    output logic [15:0] out_data,
    output logic        out_valid,
    output logic        out_sop,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        test_mode,
    input  logic        scan_en,
    output logic [7:0]  scan_out
);

    // Twelve kit delay cells make one stagger step. Each takes at least 0.244 ns at the fast corner, so a step is
    // 2.93 ns there, which leaves room for the spread of each group's tree inside the 2 ns gap.
    localparam int STAGGER_STAGES = 12;

    // Group 3 takes three more cells. Its tree reached its first flops 0.6 ns sooner after its line than group 2's
    // did after its own, which left 1.69 ns between the groups at the fast corner on a trial tree.
    localparam int GROUP_3_EXTRA_STAGES = 3;

    // Lanes from the highest index down fill groups 0 and 1, the rest go to group 2
    function automatic int lane_group(input int lane);
        if (lane >= LANES - GROUP_0_LANES)
            return 0;
        if (lane >= LANES - GROUP_0_LANES - GROUP_1_LANES)
            return 1;
        return 2;
    endfunction

    // Byte buffers of the group 2 lanes go to groups 0 and 1 in turn, which keeps every group near a quarter of the
    // flops. Their paths from the coder run from the later edge to the earlier one in shift, like the lanes' paths to
    // the packer.
    function automatic int buffer_group(input int lane);
        if (lane_group(lane) != 2)
            return lane_group(lane);
        return lane % 2;
    endfunction

    // Clocks
    logic        shift;
    logic [3:0]  delayed_clock;
    logic [3:0]  group_clock;
    logic        sensor_clock;
    logic        spi_clock;

    // Resets
    logic        core_reset_n;
    logic        pipeline_run;
    logic        sent_packet;
    logic        sent_frame;
    logic        pipeline_reset_n;
    logic        receiver_run;
    logic        receiver_reset_n;
    logic        sensor_reset_source_n;
    logic        sensor_reset_n;
    logic        out_clock_register;

    // Registers
    logic        control_pipeline_reset;
    logic        control_receiver_reset;
    logic [10:0] lines;
    logic [11:0] offset;
    logic [11:0] gain;
    logic [15:0] recip;
    logic [10:0] budget;
    logic [7:0]  cap;
    logic [395:0] table_values;
    logic        status_overflow;
    logic        status_framing;
    logic        status_drop;
    logic        frame_started;

    // Pixel streams
    logic        received_valid;
    logic [1:0]  received_kind;
    logic [11:0] received_data;
    logic [10:0] received_line;
    logic        received_line_start;
    logic        received_line_end;
    logic        received_last_line;
    logic        stabilized_valid;
    logic [1:0]  stabilized_kind;
    logic [11:0] stabilized_data;
    logic [10:0] stabilized_line;
    logic        stabilized_line_start;
    logic        stabilized_line_end;
    logic        stabilized_last_line;

    // Row streams
    logic        low_row_valid;
    logic [1:0]  low_row_kind;
    logic [15:0] low_row_data;
    logic        low_row_first;
    logic        low_row_last;
    logic        high_row_valid;
    logic [1:0]  high_row_kind;
    logic [15:0] high_row_data;
    logic        high_row_first;
    logic        high_row_last;

    // Coefficient streams
    logic        low_coef_valid;
    logic [1:0]  low_coef_kind;
    logic [2:0]  low_coef_block;
    logic [6:0]  low_coef_index;
    logic [15:0] low_coef_data;
    logic        high_coef_valid;
    logic [1:0]  high_coef_kind;
    logic [2:0]  high_coef_block;
    logic [6:0]  high_coef_index;
    logic [15:0] high_coef_data;

    // Lane slots
    logic [LANES-1:0]   lane_write_enable;
    logic [7:0]         lane_write_address;
    logic [31:0]        lane_write_data;
    logic [LANES-1:0]   lane_close_valid;
    logic [1:0]         close_slot;
    logic [3:0]         close_position;
    logic [5:0]         close_precinct;
    logic               close_frame;
    logic               close_first;
    logic [3:0]         close_top;
    logic [5:0]         close_sequence;
    logic [LANES-1:0]   lane_slot_free;
    logic [2*LANES-1:0] lane_free_slot;

    // Context store
    logic [LANES-1:0]        context_request;
    logic [LANES-1:0]        context_save;
    logic [4*LANES-1:0]      context_position;
    logic [6*LANES-1:0]      context_sequence;
    logic [32*LANES-1:0]     context_write_data;
    logic [LANES-1:0]        context_grant;
    logic [2:0]              context_word;
    logic [LANES-1:0]        context_read_valid;
    logic [31:0]             context_read_data;
    logic [6*16-1:0]         saved_count;

    // Packet streams, dispatch last
    logic [LANES:0]          packet_valid;
    logic [LANES:0]          packet_ready;
    logic [32*(LANES+1)-1:0] packet_data;
    logic [LANES:0]          packet_last;

    // Select the stagger in shift only
    assign shift = test_mode & scan_en;

    assign delayed_clock[0] = core_clk;

    stagger_delay #(
        .STAGES (STAGGER_STAGES)
    ) u_stagger_delay_1 (
        .clock_in  (core_clk),
        .clock_out (delayed_clock[1])
    );

    stagger_delay #(
        .STAGES (2 * STAGGER_STAGES)
    ) u_stagger_delay_2 (
        .clock_in  (core_clk),
        .clock_out (delayed_clock[2])
    );

    stagger_delay #(
        .STAGES (3 * STAGGER_STAGES + GROUP_3_EXTRA_STAGES)
    ) u_stagger_delay_3 (
        .clock_in  (core_clk),
        .clock_out (delayed_clock[3])
    );

    // Pass every group clock through one mux, so the groups match in operation
    clock_mux u_group_clock_mux_0 (
        .clock_0   (core_clk),
        .clock_1   (delayed_clock[0]),
        .select    (shift),
        .clock_out (group_clock[0])
    );

    clock_mux u_group_clock_mux_1 (
        .clock_0   (core_clk),
        .clock_1   (delayed_clock[1]),
        .select    (shift),
        .clock_out (group_clock[1])
    );

    clock_mux u_group_clock_mux_2 (
        .clock_0   (core_clk),
        .clock_1   (delayed_clock[2]),
        .select    (shift),
        .clock_out (group_clock[2])
    );

    clock_mux u_group_clock_mux_3 (
        .clock_0   (core_clk),
        .clock_1   (delayed_clock[3]),
        .select    (shift),
        .clock_out (group_clock[3])
    );

    // Shift the sensor and SPI domains with group 3
    clock_mux u_sensor_clock_mux (
        .clock_0   (sensor_clk),
        .clock_1   (delayed_clock[3]),
        .select    (shift),
        .clock_out (sensor_clock)
    );

    clock_mux u_spi_clock_mux (
        .clock_0   (spi_sclk),
        .clock_1   (delayed_clock[3]),
        .select    (shift),
        .clock_out (spi_clock)
    );

    // Synchronize the chip reset
    reset_synchronizer u_core_reset_synchronizer (
        .clock       (group_clock[3]),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    // Combine the soft resets with the chip reset
    // The pipeline enters reset only on an edge at which out_clk falls, where the
    // port changes anyway, so that the FPGA never captures a word as it clears.
    always_ff @(posedge group_clock[3] or negedge core_reset_n) begin
        if (!core_reset_n)
            pipeline_run <= 1'b0;
        else if (!control_pipeline_reset)
            pipeline_run <= 1'b1;
        else if (out_clock_register)
            pipeline_run <= 1'b0;
    end

    always_ff @(posedge group_clock[3] or negedge core_reset_n) begin
        if (!core_reset_n)
            receiver_run <= 1'b0;
        else
            receiver_run <= ~control_receiver_reset;
    end

    // Bypass the reset flops in test mode so that rst_n alone resets every flop
    assign pipeline_reset_n = test_mode ? core_reset_n : pipeline_run;
    assign receiver_reset_n = test_mode ? core_reset_n : receiver_run;

    // Release the sensor domain on its own clock
    assign sensor_reset_source_n = rst_n & (test_mode | ~control_receiver_reset);

    reset_synchronizer u_sensor_reset_synchronizer (
        .clock       (sensor_clock),
        .reset_n_in  (sensor_reset_source_n),
        .test_mode   (test_mode),
        .reset_n_out (sensor_reset_n)
    );

    // Divide the core clock for the output port
    always_ff @(posedge group_clock[0] or negedge core_reset_n) begin
        if (!core_reset_n)
            out_clock_register <= 1'b0;
        else
            out_clock_register <= ~out_clock_register;
    end

    assign out_clk = out_clock_register;

    // Configuration and status
    spi_regs u_spi_regs (
        .clock                  (group_clock[3]),
        .reset_n                (core_reset_n),
        .chip_reset_n           (rst_n),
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

    // Receiver
    sensor_rx u_sensor_rx (
        .sensor_clock      (sensor_clock),
        .sensor_reset_n    (sensor_reset_n),
        .sensor_data       (sensor_data),
        .sensor_fval       (sensor_fval),
        .sensor_lval       (sensor_lval),
        .clock             (group_clock[3]),
        .reset_n           (receiver_reset_n),
        .lines_per_frame   (lines),
        .stream_valid      (received_valid),
        .stream_kind       (received_kind),
        .stream_data       (received_data),
        .stream_line       (received_line),
        .stream_line_start (received_line_start),
        .stream_line_end   (received_line_end),
        .stream_last_line  (received_last_line),
        .status_overflow   (status_overflow),
        .status_framing    (status_framing),
        .frame_started     (frame_started)
    );

    // Stabilizer
    stabilizer u_stabilizer (
        .clock                 (group_clock[3]),
        .reset_n               (pipeline_reset_n),
        .offset                (offset),
        .gain                  (gain),
        .recip                 (recip),
        .table_values          (table_values),
        .in_stream_valid       (received_valid),
        .in_stream_kind        (received_kind),
        .in_stream_data        (received_data),
        .in_stream_line        (received_line),
        .in_stream_line_start  (received_line_start),
        .in_stream_line_end    (received_line_end),
        .in_stream_last_line   (received_last_line),
        .out_stream_valid      (stabilized_valid),
        .out_stream_kind       (stabilized_kind),
        .out_stream_data       (stabilized_data),
        .out_stream_line       (stabilized_line),
        .out_stream_line_start (stabilized_line_start),
        .out_stream_line_end   (stabilized_line_end),
        .out_stream_last_line  (stabilized_last_line)
    );

    // Vertical wavelet
    wavelet_v u_wavelet_v (
        .clock             (group_clock[3]),
        .reset_n           (pipeline_reset_n),
        .shift             (shift),
        .stream_valid      (stabilized_valid),
        .stream_kind       (stabilized_kind),
        .stream_data       (stabilized_data),
        .stream_line       (stabilized_line),
        .stream_line_start (stabilized_line_start),
        .stream_line_end   (stabilized_line_end),
        .stream_last_line  (stabilized_last_line),
        .low_row_valid     (low_row_valid),
        .low_row_kind      (low_row_kind),
        .low_row_data      (low_row_data),
        .low_row_first     (low_row_first),
        .low_row_last      (low_row_last),
        .high_row_valid    (high_row_valid),
        .high_row_kind     (high_row_kind),
        .high_row_data     (high_row_data),
        .high_row_first    (high_row_first),
        .high_row_last     (high_row_last)
    );

    // Horizontal wavelets, L row and H row
    wavelet_h u_wavelet_h_low (
        .clock      (group_clock[3]),
        .reset_n    (pipeline_reset_n),
        .row_valid  (low_row_valid),
        .row_kind   (low_row_kind),
        .row_data   (low_row_data),
        .row_first  (low_row_first),
        .row_last   (low_row_last),
        .coef_valid (low_coef_valid),
        .coef_kind  (low_coef_kind),
        .coef_block (low_coef_block),
        .coef_index (low_coef_index),
        .coef_data  (low_coef_data)
    );

    wavelet_h u_wavelet_h_high (
        .clock      (group_clock[3]),
        .reset_n    (pipeline_reset_n),
        .row_valid  (high_row_valid),
        .row_kind   (high_row_kind),
        .row_data   (high_row_data),
        .row_first  (high_row_first),
        .row_last   (high_row_last),
        .coef_valid (high_coef_valid),
        .coef_kind  (high_coef_kind),
        .coef_block (high_coef_block),
        .coef_index (high_coef_index),
        .coef_data  (high_coef_data)
    );

    // Dispatcher
    dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clock              (group_clock[2]),
        .reset_n            (pipeline_reset_n),
        .chip_reset_n       (core_reset_n),
        .low_coef_valid     (low_coef_valid),
        .low_coef_kind      (low_coef_kind),
        .low_coef_block     (low_coef_block),
        .low_coef_index     (low_coef_index),
        .low_coef_data      (low_coef_data),
        .high_coef_valid    (high_coef_valid),
        .high_coef_kind     (high_coef_kind),
        .high_coef_block    (high_coef_block),
        .high_coef_index    (high_coef_index),
        .high_coef_data     (high_coef_data),
        .lane_write_enable  (lane_write_enable),
        .lane_write_address (lane_write_address),
        .lane_write_data    (lane_write_data),
        .lane_close_valid   (lane_close_valid),
        .close_slot         (close_slot),
        .close_position     (close_position),
        .close_precinct     (close_precinct),
        .close_frame        (close_frame),
        .close_first        (close_first),
        .close_top          (close_top),
        .close_sequence     (close_sequence),
        .lane_slot_free     (lane_slot_free),
        .lane_free_slot     (lane_free_slot),
        .packet_valid       (packet_valid[LANES]),
        .packet_ready       (packet_ready[LANES]),
        .packet_data        (packet_data[32*LANES +: 32]),
        .packet_last        (packet_last[LANES]),
        .sent_packet        (sent_packet),
        .sent_frame         (sent_frame),
        .status_drop        (status_drop)
    );

    // Context store
    context_store #(
        .LANES (LANES)
    ) u_context_store (
        .clock              (group_clock[2]),
        .reset_n            (pipeline_reset_n),
        .shift              (shift),
        .context_request    (context_request),
        .context_save       (context_save),
        .context_position   (context_position),
        .context_sequence   (context_sequence),
        .context_write_data (context_write_data),
        .context_grant      (context_grant),
        .context_word       (context_word),
        .context_read_valid (context_read_valid),
        .context_read_data  (context_read_data),
        .saved_count        (saved_count)
    );

    // Coder lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        coder_lane u_coder_lane (
            .clock              (group_clock[lane_group(lane)]),
            .buffer_clock       (group_clock[buffer_group(lane)]),
            .reset_n            (pipeline_reset_n),
            .shift              (shift),
            .budget             (budget),
            .cap                (cap),
            .lane_write_enable  (lane_write_enable[lane]),
            .lane_write_address (lane_write_address),
            .lane_write_data    (lane_write_data),
            .lane_close_valid   (lane_close_valid[lane]),
            .close_slot         (close_slot),
            .close_position     (close_position),
            .close_precinct     (close_precinct),
            .close_frame        (close_frame),
            .close_first        (close_first),
            .close_top          (close_top),
            .close_sequence     (close_sequence),
            .lane_slot_free     (lane_slot_free[lane]),
            .lane_free_slot     (lane_free_slot[2*lane +: 2]),
            .context_request    (context_request[lane]),
            .context_save       (context_save[lane]),
            .context_position   (context_position[4*lane +: 4]),
            .context_sequence   (context_sequence[6*lane +: 6]),
            .context_grant      (context_grant[lane]),
            .context_word       (context_word),
            .context_read_valid (context_read_valid[lane]),
            .context_read_data  (context_read_data),
            .context_write_data (context_write_data[32*lane +: 32]),
            .saved_count        (saved_count),
            .packet_valid       (packet_valid[lane]),
            .packet_ready       (packet_ready[lane]),
            .packet_data        (packet_data[32*lane +: 32]),
            .packet_last        (packet_last[lane])
        );
    end

    // Packer and output port
    packer #(
        .LANES (LANES)
    ) u_packer (
        .clock        (group_clock[0]),
        .reset_n      (pipeline_reset_n),
        .shift        (shift),
        .packet_valid (packet_valid),
        .packet_ready (packet_ready),
        .packet_data  (packet_data),
        .packet_last  (packet_last),
        .out_phase    (out_clock_register),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_sop      (out_sop),
        .sent_packet  (sent_packet),
        .sent_frame   (sent_frame)
    );

    // Scan chain outputs
    // Chain stitching reconnects each port's input to the last flop of its chain.
    scan_port u_scan_port_0 (
        .data_in  (1'b0),
        .data_out (scan_out[0])
    );

    scan_port u_scan_port_1 (
        .data_in  (1'b0),
        .data_out (scan_out[1])
    );

    scan_port u_scan_port_2 (
        .data_in  (1'b0),
        .data_out (scan_out[2])
    );

    scan_port u_scan_port_3 (
        .data_in  (1'b0),
        .data_out (scan_out[3])
    );

    scan_port u_scan_port_4 (
        .data_in  (1'b0),
        .data_out (scan_out[4])
    );

    scan_port u_scan_port_5 (
        .data_in  (1'b0),
        .data_out (scan_out[5])
    );

    scan_port u_scan_port_6 (
        .data_in  (1'b0),
        .data_out (scan_out[6])
    );

    scan_port u_scan_port_7 (
        .data_in  (1'b0),
        .data_out (scan_out[7])
    );

endmodule
