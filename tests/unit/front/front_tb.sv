// Front-end testbench from the sensor pads to the coefficients

`timescale 1ns/1ps

module front_tb;

    localparam realtime SENSOR_PERIOD = 20.0;

    logic        sensor_clock = 1'b0;
    logic        sensor_reset_n = 1'b0;
    logic [11:0] sensor_data = '0;
    logic        sensor_fval = 1'b0;
    logic        sensor_lval = 1'b0;

    logic         clock = 1'b0;
    logic         reset_n = 1'b0;
    logic [10:0]  lines_per_frame = 11'd2;
    logic [11:0]  offset = '0;
    logic [11:0]  gain = 12'd1024;
    logic [15:0]  recip = '0;
    logic [395:0] table_values = '0;

    // Pixel stream, quantized stream and rows
    logic        rx_valid;
    logic [1:0]  rx_kind;
    logic [11:0] rx_data;
    logic [10:0] rx_line;
    logic        rx_line_start;
    logic        rx_line_end;
    logic        rx_last_line;
    logic        stable_valid;
    logic [1:0]  stable_kind;
    logic [11:0] stable_data;
    logic [10:0] stable_line;
    logic        stable_line_start;
    logic        stable_line_end;
    logic        stable_last_line;
    logic        row_valid [2];
    logic [1:0]  row_kind [2];
    logic [15:0] row_data [2];
    logic        row_first [2];
    logic        row_last [2];
    logic        coef_valid [2];
    logic [1:0]  coef_kind [2];
    logic [2:0]  coef_block [2];
    logic [6:0]  coef_index [2];
    logic [15:0] coef_data [2];
    logic        status_overflow;
    logic        status_framing;
    logic        frame_started;

    // Expected coefficients of each stream and block, loaded up to the next event
    int expected_index [2][8][$];
    int expected_data [2][8][$];
    int expected_event [2][$];
    int expected_file [2];
    bit expected_done [2] = '{1'b0, 1'b0};

    int errors = 0;
    int coefficients [2] = '{0, 0};
    int events [2] = '{0, 0};

    sensor_rx u_sensor_rx (
        .sensor_clock      (sensor_clock),
        .sensor_reset_n    (sensor_reset_n),
        .sensor_data       (sensor_data),
        .sensor_fval       (sensor_fval),
        .sensor_lval       (sensor_lval),
        .clock             (clock),
        .reset_n           (reset_n),
        .lines_per_frame   (lines_per_frame),
        .stream_valid      (rx_valid),
        .stream_kind       (rx_kind),
        .stream_data       (rx_data),
        .stream_line       (rx_line),
        .stream_line_start (rx_line_start),
        .stream_line_end   (rx_line_end),
        .stream_last_line  (rx_last_line),
        .status_overflow   (status_overflow),
        .status_framing    (status_framing),
        .frame_started     (frame_started)
    );

    stabilizer u_stabilizer (
        .clock                 (clock),
        .reset_n               (reset_n),
        .offset                (offset),
        .gain                  (gain),
        .recip                 (recip),
        .table_values          (table_values),
        .in_stream_valid       (rx_valid),
        .in_stream_kind        (rx_kind),
        .in_stream_data        (rx_data),
        .in_stream_line        (rx_line),
        .in_stream_line_start  (rx_line_start),
        .in_stream_line_end    (rx_line_end),
        .in_stream_last_line   (rx_last_line),
        .out_stream_valid      (stable_valid),
        .out_stream_kind       (stable_kind),
        .out_stream_data       (stable_data),
        .out_stream_line       (stable_line),
        .out_stream_line_start (stable_line_start),
        .out_stream_line_end   (stable_line_end),
        .out_stream_last_line  (stable_last_line)
    );

    wavelet_v u_wavelet_v (
        .clock             (clock),
        .reset_n           (reset_n),
        .shift             (1'b0),
        .stream_valid      (stable_valid),
        .stream_kind       (stable_kind),
        .stream_data       (stable_data),
        .stream_line       (stable_line),
        .stream_line_start (stable_line_start),
        .stream_line_end   (stable_line_end),
        .stream_last_line  (stable_last_line),
        .low_row_valid     (row_valid[0]),
        .low_row_kind      (row_kind[0]),
        .low_row_data      (row_data[0]),
        .low_row_first     (row_first[0]),
        .low_row_last      (row_last[0]),
        .high_row_valid    (row_valid[1]),
        .high_row_kind     (row_kind[1]),
        .high_row_data     (row_data[1]),
        .high_row_first    (row_first[1]),
        .high_row_last     (row_last[1])
    );

    wavelet_h u_wavelet_h_low (
        .clock      (clock),
        .reset_n    (reset_n),
        .row_valid  (row_valid[0]),
        .row_kind   (row_kind[0]),
        .row_data   (row_data[0]),
        .row_first  (row_first[0]),
        .row_last   (row_last[0]),
        .coef_valid (coef_valid[0]),
        .coef_kind  (coef_kind[0]),
        .coef_block (coef_block[0]),
        .coef_index (coef_index[0]),
        .coef_data  (coef_data[0])
    );

    wavelet_h u_wavelet_h_high (
        .clock      (clock),
        .reset_n    (reset_n),
        .row_valid  (row_valid[1]),
        .row_kind   (row_kind[1]),
        .row_data   (row_data[1]),
        .row_first  (row_first[1]),
        .row_last   (row_last[1]),
        .coef_valid (coef_valid[1]),
        .coef_kind  (coef_kind[1]),
        .coef_block (coef_block[1]),
        .coef_index (coef_index[1]),
        .coef_data  (coef_data[1])
    );

    initial begin
        #1.3;
        forever begin
            #3.75 clock = ~clock;
        end
    end

    // Load the expected coefficients of a stream up to and including its next event
    task automatic load_segment(int stream);
        int code;
        int record;
        int fields [3];
        while (!expected_done[stream]) begin
            code = $fscanf(expected_file[stream], "%d", record);
            if (code != 1 || record == 9) begin
                expected_done[stream] = 1'b1;
                break;
            end
            if (record == 1) begin
                code = $fscanf(expected_file[stream], "%d", fields[0]);
                expected_event[stream].push_back(fields[0]);
                break;
            end
            code = $fscanf(expected_file[stream], "%d %d %d", fields[0], fields[1], fields[2]);
            expected_index[stream][fields[0]].push_back(fields[1]);
            expected_data[stream][fields[0]].push_back(fields[2]);
        end
    endtask

    function automatic int waiting(int stream);
        int total = 0;
        for (int block = 0; block < 8; block++) begin
            total += expected_index[stream][block].size();
        end
        return total;
    endfunction

    // Check a coefficient stream block by block
    task automatic check_stream(int stream);
        int block;
        int want_index;
        int want_data;
        string name;
        name = stream == 0 ? "low" : "high";
        if (coef_kind[stream] == 2'd0) begin
            coefficients[stream]++;
            block = coef_block[stream];
            if (expected_index[stream][block].size() == 0) begin
                if (errors < 10) begin
                    $display("FAIL %s stream: unexpected coefficient block %0d index %0d at %0t", name, block,
                             coef_index[stream], $time);
                end
                errors++;
                return;
            end
            want_index = expected_index[stream][block].pop_front();
            want_data = expected_data[stream][block].pop_front();
            if (coef_index[stream] != want_index[6:0] || coef_data[stream] != want_data[15:0]) begin
                if (errors < 10) begin
                    $display("FAIL %s stream block %0d: index %0d data %0d, expected index %0d data %0d at %0t", name,
                             block, coef_index[stream], $signed(coef_data[stream]), want_index,
                             $signed(want_data[15:0]), $time);
                end
                errors++;
            end
            return;
        end
        events[stream]++;
        if (waiting(stream) != 0) begin
            $display("FAIL %s stream: event %0d came before %0d coefficients at %0t", name, coef_kind[stream],
                     waiting(stream), $time);
            errors++;
            for (int i = 0; i < 8; i++) begin
                expected_index[stream][i].delete();
                expected_data[stream][i].delete();
            end
        end
        if (expected_event[stream].size() == 0 || expected_event[stream].pop_front() != int'(coef_kind[stream])) begin
            $display("FAIL %s stream: event %0d out of order at %0t", name, coef_kind[stream], $time);
            errors++;
        end
        load_segment(stream);
    endtask

    always @(posedge clock) begin
        if (reset_n) begin
            for (int stream = 0; stream < 2; stream++) begin
                if (coef_valid[stream]) begin
                    check_stream(stream);
                end
            end
        end
    end

    // Drive one pair: the rising-edge sample, then the falling-edge one
    task automatic drive_pair(int fields [7]);
        #(SENSOR_PERIOD / 4);
        sensor_fval = fields[1][0];
        sensor_lval = fields[2][0];
        sensor_data = fields[3][11:0];
        #(SENSOR_PERIOD / 4);
        sensor_clock = 1'b1;
        #(SENSOR_PERIOD / 4);
        sensor_fval = fields[4][0];
        sensor_lval = fields[5][0];
        sensor_data = fields[6][11:0];
        #(SENSOR_PERIOD / 4);
        sensor_clock = 1'b0;
    endtask

    // Drive the sensor port and the registers
    initial begin
        int file;
        int code;
        int record;
        int fields [7];
        int settings [36];
        int reset_pairs = 5;
        int pairs = 0;
        string folder;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL no +vectors given");
            $finish;
        end
        file = $fopen({folder, "/front_in.txt"}, "r");
        expected_file[0] = $fopen({folder, "/front_low.txt"}, "r");
        expected_file[1] = $fopen({folder, "/front_high.txt"}, "r");
        if (file == 0 || expected_file[0] == 0 || expected_file[1] == 0) begin
            $display("FAIL cannot open the vectors in %s", folder);
            $finish;
        end
        load_segment(0);
        load_segment(1);

        forever begin
            code = $fscanf(file, "%d", record);
            if (code != 1 || record == 9) begin
                break;
            end
            case (record)
                0: begin
                    code = $fscanf(file, "%d %d %d %d %d %d", fields[1], fields[2], fields[3], fields[4], fields[5], fields[6]);
                    drive_pair(fields);
                    pairs++;
                    if (pairs % 10000 == 0) begin
                        $display("[front] %0d pairs sent, %0d low and %0d high coefficients checked", pairs,
                                 coefficients[0], coefficients[1]);
                    end
                    if (reset_pairs > 0) begin
                        reset_pairs--;
                        if (reset_pairs == 0) begin
                            #(SENSOR_PERIOD / 4 + 1) sensor_reset_n = 1'b1;
                            @(posedge clock);
                            #0.5 reset_n = 1'b1;
                        end
                    end
                end
                1: begin
                    code = $fscanf(file, "%d", fields[0]);
                    lines_per_frame = fields[0][10:0];
                    $display("[front] %0d lines a frame", fields[0]);
                end
                4: begin
                    for (int i = 0; i < 36; i++) begin
                        code = $fscanf(file, "%d", settings[i]);
                    end
                    offset = settings[0][11:0];
                    gain = settings[1][11:0];
                    recip = settings[2][15:0];
                    for (int i = 0; i < 33; i++) begin
                        table_values[12 * i +: 12] = settings[3 + i][11:0];
                    end
                end
                default: begin
                    $display("FAIL unknown record %0d", record);
                    errors++;
                end
            endcase
        end

        #20000;
        for (int stream = 0; stream < 2; stream++) begin
            if (waiting(stream) != 0 || expected_event[stream].size() != 0 || !expected_done[stream]) begin
                $display("FAIL %s stream ended early: %0d coefficients and %0d events missing",
                         stream == 0 ? "low" : "high", waiting(stream), expected_event[stream].size());
                errors++;
            end
        end
        $display("[front] %0d pairs; %0d low and %0d high coefficients, %0d and %0d events checked",
                 pairs, coefficients[0], coefficients[1], events[0], events[1]);
        if (errors == 0 && coefficients[0] > 0) begin
            $display("PASS front");
        end else begin
            $display("FAIL front: %0d errors", errors);
        end
        $finish;
    end

endmodule
