// Vertical wavelet testbench

`timescale 1ns/1ps

module wavelet_v_tb;

    localparam int FLUSH_SPAN = 1364;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;

    logic        stream_valid = 1'b0;
    logic [1:0]  stream_kind = '0;
    logic [11:0] stream_data = '0;
    logic [10:0] stream_line = '0;
    logic        stream_line_start = 1'b0;
    logic        stream_line_end = 1'b0;
    logic        stream_last_line = 1'b0;

    logic        row_valid [2];
    logic [1:0]  row_kind [2];
    logic [15:0] row_data [2];
    logic        row_first [2];
    logic        row_last [2];

    int          expected_file [2];
    int          errors = 0;
    int          columns [2] = '{0, 0};
    int          events [2] = '{0, 0};
    int          flushes = 0;
    bit          finished [2] = '{1'b0, 1'b0};
    longint      cycle = 0;

    // Flush pacing of the low row
    bit          flush_next = 1'b0;
    bit          in_flush = 1'b0;
    int          flush_column = 0;
    longint      flush_start = 0;
    longint      recent [4] = '{-10, -10, -10, -10};

    // Latency from the first pixel of an even line to its first row column
    longint      line_starts [$];
    longint      latency = -1;

    wavelet_v u_dut (
        .clock             (clock),
        .reset_n           (reset_n),
        .shift             (1'b0),
        .stream_valid      (stream_valid),
        .stream_kind       (stream_kind),
        .stream_data       (stream_data),
        .stream_line       (stream_line),
        .stream_line_start (stream_line_start),
        .stream_line_end   (stream_line_end),
        .stream_last_line  (stream_last_line),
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

    always #3.75 clock = ~clock;

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    // Time the last precinct, paced at three columns in four cycles
    task automatic time_flush();
        if (flush_next) begin
            flush_next = 1'b0;
            in_flush = 1'b1;
            flush_start = cycle;
            flush_column = 0;
            recent = '{-10, -10, -10, -10};
        end
        if (!in_flush) begin
            return;
        end
        if (cycle - recent[0] < 4) begin
            $display("FAIL four flush columns within four cycles at cycle %0d", cycle);
            errors++;
        end
        recent[0] = recent[1];
        recent[1] = recent[2];
        recent[2] = cycle;
        flush_column++;
        if (flush_column == 1024) begin
            in_flush = 1'b0;
            flushes++;
            if (cycle - flush_start != FLUSH_SPAN) begin
                $display("FAIL last precinct took %0d cycles, expected %0d", cycle - flush_start, FLUSH_SPAN);
                errors++;
            end
        end
    endtask

    // Compare one row stream with its expected records in order
    task automatic check_row(int row);
        int code;
        int record;
        int fields [3];
        string name;
        name = row == 0 ? "low" : "high";
        forever begin
            code = $fscanf(expected_file[row], "%d", record);
            if (code != 1 || record == 9) begin
                if (errors < 20) begin
                    $display("FAIL %s row: unexpected item kind %0d at cycle %0d", name, row_kind[row], cycle);
                end
                errors++;
                finished[row] = 1'b1;
                return;
            end
            if (record == 2) begin
                code = $fscanf(expected_file[row], "%d", fields[0]);
                if (row == 0) begin
                    flush_next = 1'b1;
                end
                continue;
            end
            break;
        end
        if (record == 1) begin
            code = $fscanf(expected_file[row], "%d", fields[0]);
            events[row]++;
            if (row_kind[row] != fields[0][1:0]) begin
                if (errors < 20) begin
                    $display("FAIL %s row: kind %0d, expected event %0d at cycle %0d", name, row_kind[row], fields[0], cycle);
                end
                errors++;
            end
            return;
        end
        code = $fscanf(expected_file[row], "%d %d %d", fields[0], fields[1], fields[2]);
        columns[row]++;
        if (row == 0) begin
            time_flush();
            if (row_first[0] && !in_flush && line_starts.size() != 0) begin
                longint measured;
                measured = cycle - line_starts.pop_front();
                if (latency >= 0 && measured != latency) begin
                    $display("FAIL row latency %0d cycles, before %0d", measured, latency);
                    errors++;
                end
                latency = measured;
            end
        end
        if (row_kind[row] != 2'd0 || row_data[row] != fields[0][15:0] || row_first[row] != fields[1][0]
            || row_last[row] != fields[2][0]) begin
            if (errors < 20) begin
                $display("FAIL %s row column %0d: kind %0d data %0d first %0d last %0d, expected data %0d first %0d last %0d",
                         name, columns[row], row_kind[row], $signed(row_data[row]), row_first[row], row_last[row],
                         $signed(fields[0][15:0]), fields[1], fields[2]);
            end
            errors++;
        end
    endtask

    always @(posedge clock) begin
        if (reset_n && stream_valid && stream_kind == 2'd0 && stream_line_start && stream_line != 0
            && !stream_line[0]) begin
            line_starts.push_back(cycle);
        end
    end

    always @(posedge clock) begin
        if (reset_n) begin
            for (int row = 0; row < 2; row++) begin
                if (row_valid[row]) begin
                    check_row(row);
                end
            end
        end
    end

    // Drive the stream
    initial begin
        int file;
        int code;
        int fields [7];
        int items = 0;
        string folder;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL no +vectors given");
            $finish;
        end
        file = $fopen({folder, "/wavelet_v_in.txt"}, "r");
        expected_file[0] = $fopen({folder, "/wavelet_v_low.txt"}, "r");
        expected_file[1] = $fopen({folder, "/wavelet_v_high.txt"}, "r");
        if (file == 0 || expected_file[0] == 0 || expected_file[1] == 0) begin
            $display("FAIL cannot open the vectors in %s", folder);
            $finish;
        end

        repeat (3) @(posedge clock);
        reset_n <= 1'b1;
        @(posedge clock);

        forever begin
            code = $fscanf(file, "%d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                           fields[5], fields[6]);
            if (code != 7 || fields[0] < 0) begin
                break;
            end
            stream_valid <= 1'b0;
            repeat (fields[0]) @(posedge clock);
            stream_valid <= 1'b1;
            stream_kind <= fields[1][1:0];
            stream_data <= fields[2][11:0];
            stream_line <= fields[3][10:0];
            stream_line_start <= fields[4][0];
            stream_line_end <= fields[5][0];
            stream_last_line <= fields[6][0];
            @(posedge clock);
            items++;
            if (items % 10000 == 0) begin
                $display("[wavelet_v] %0d items sent, %0d low and %0d high columns checked", items, columns[0], columns[1]);
            end
        end
        stream_valid <= 1'b0;

        repeat (2000) @(posedge clock);
        for (int row = 0; row < 2; row++) begin
            int record;
            code = $fscanf(expected_file[row], "%d", record);
            if (code != 1 || record != 9) begin
                $display("FAIL %s row ended early", row == 0 ? "low" : "high");
                errors++;
            end
        end
        $display("[wavelet_v] %0d low and %0d high columns, %0d and %0d events, %0d last precincts timed, row latency %0d cycles",
                 columns[0], columns[1], events[0], events[1], flushes, latency);
        if (errors == 0 && columns[0] > 0) begin
            $display("PASS wavelet_v");
        end else begin
            $display("FAIL wavelet_v: %0d errors", errors);
        end
        $finish;
    end

endmodule
