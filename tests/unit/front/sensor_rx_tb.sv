// Sensor receiver testbench

`timescale 1ns/1ps

module sensor_rx_tb;

    localparam realtime SENSOR_PERIOD = 20.0;

    logic        sensor_clock = 1'b0;
    logic        sensor_reset_n = 1'b0;
    logic [11:0] sensor_data = '0;
    logic        sensor_fval = 1'b0;
    logic        sensor_lval = 1'b0;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic [10:0] lines_per_frame = 11'd4;

    logic        stream_valid;
    logic [1:0]  stream_kind;
    logic [11:0] stream_data;
    logic [10:0] stream_line;
    logic        stream_line_start;
    logic        stream_line_end;
    logic        stream_last_line;
    logic        status_overflow;
    logic        status_framing;
    logic        frame_started;

    // Expected items; skip marks an abort before which pixels may be lost or added
    typedef struct {
        int kind;
        int data;
        int line;
        int line_start;
        int line_end;
        int last_line;
        bit skip;
    } item_t;

    realtime     core_half_period = 3.75;
    item_t       expected [$];
    int          errors = 0;
    int          items = 0;
    int          framing = 0;
    int          overflows = 0;
    int          starts = 0;
    int          totals [3];
    bit          totals_seen = 1'b0;

    sensor_rx u_dut (
        .sensor_clock      (sensor_clock),
        .sensor_reset_n    (sensor_reset_n),
        .sensor_data       (sensor_data),
        .sensor_fval       (sensor_fval),
        .sensor_lval       (sensor_lval),
        .clock             (clock),
        .reset_n           (reset_n),
        .lines_per_frame   (lines_per_frame),
        .stream_valid      (stream_valid),
        .stream_kind       (stream_kind),
        .stream_data       (stream_data),
        .stream_line       (stream_line),
        .stream_line_start (stream_line_start),
        .stream_line_end   (stream_line_end),
        .stream_last_line  (stream_last_line),
        .status_overflow   (status_overflow),
        .status_framing    (status_framing),
        .frame_started     (frame_started)
    );

    // Run the core clock at a phase unrelated to the sensor clock
    initial begin
        #1.3;
        forever begin
            #(core_half_period) clock = ~clock;
        end
    end

    // Load every expected item
    task automatic load_expected(int file);
        int code;
        int record;
        int fields [6];
        bit skip = 1'b0;
        forever begin
            code = $fscanf(file, "%d", record);
            if (code != 1 || record == 9) begin
                return;
            end
            if (record == 7) begin
                skip = 1'b1;
            end else if (record == 8) begin
                code = $fscanf(file, "%d %d %d", totals[0], totals[1], totals[2]);
                totals_seen = 1'b1;
            end else begin
                code = $fscanf(file, "%d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]);
                expected.push_back('{kind: fields[0], data: fields[1], line: fields[2], line_start: fields[3],
                                     line_end: fields[4], last_line: fields[5], skip: skip});
                skip = 1'b0;
            end
        end
    endtask

    function automatic bit field_matches(int field, int value);
        return field < 0 || field == value;
    endfunction

    // Drop the pixels that a reset or an overflow cut off before its abort
    function automatic bit skip_to_abort();
        for (int i = 0; i < expected.size(); i++) begin
            if (expected[i].skip && expected[i].kind == 3) begin
                repeat (i) expected.pop_front();
                return 1'b1;
            end
            if (expected[i].kind != 0) begin
                return 1'b0;
            end
        end
        return 1'b0;
    endfunction

    // Compare the stream item by item
    always @(posedge clock) begin
        if (reset_n && stream_valid) begin
            item_t want;
            items++;
            if (expected.size() != 0 && stream_kind == 2'd0 && expected[0].skip) begin
                // A pixel before an overflow abort
            end else begin
                if (expected.size() != 0 && stream_kind == 2'd3 && expected[0].kind == 0) begin
                    void'(skip_to_abort());
                end
                if (expected.size() == 0) begin
                    $display("FAIL unexpected item kind %0d at %0t", stream_kind, $time);
                    errors++;
                end else begin
                    want = expected.pop_front();
                    if (stream_kind != want.kind[1:0] || !field_matches(want.data, stream_data) || !field_matches(want.line, stream_line)
                        || !field_matches(want.line_start, stream_line_start) || !field_matches(want.line_end, stream_line_end)
                        || !field_matches(want.last_line, stream_last_line)) begin
                        if (errors < 10) begin
                            $display("FAIL item %0d: kind %0d data %0d line %0d flags %b, expected kind %0d data %0d line %0d flags %0d %0d %0d at %0t",
                                     items, stream_kind, stream_data, stream_line,
                                     {stream_line_start, stream_line_end, stream_last_line},
                                     want.kind, want.data, want.line, want.line_start, want.line_end, want.last_line, $time);
                        end
                        errors++;
                    end
                end
            end
        end
    end

    // Count the status pulses
    always @(posedge clock) begin
        if (reset_n) begin
            framing += int'(status_framing);
            overflows += int'(status_overflow);
            starts += int'(frame_started);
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

    // Drive the sensor port
    initial begin
        int file;
        int code;
        int record;
        int fields [7];
        int reset_pairs = 0;
        int expected_file;
        int pairs = 0;
        string folder;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL no +vectors given");
            $finish;
        end
        file = $fopen({folder, "/sensor_rx_in.txt"}, "r");
        expected_file = $fopen({folder, "/sensor_rx_expected.txt"}, "r");
        if (file == 0 || expected_file == 0) begin
            $display("FAIL cannot open the vectors in %s", folder);
            $finish;
        end
        load_expected(expected_file);
        $display("[sensor_rx] %0d items expected", expected.size());

        // Hold both resets for the first pairs
        reset_pairs = 5;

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
                    if (pairs % 20000 == 0) begin
                        $display("[sensor_rx] %0d pairs sent, %0d items checked", pairs, items);
                    end

                    // Release the resets after their length, the sensor side after a rising edge
                    if (reset_pairs > 0) begin
                        reset_pairs--;
                        if (reset_pairs == 0) begin
                            #(SENSOR_PERIOD / 4 + 1) sensor_reset_n = 1'b1;
                            @(posedge clock);
                            #0.5 reset_n = 1'b1;
                            $display("[sensor_rx] reset released at %0t", $time);
                        end
                    end
                end
                1: begin
                    code = $fscanf(file, "%d", fields[0]);
                    lines_per_frame = fields[0][10:0];
                end
                2: begin
                    code = $fscanf(file, "%d", reset_pairs);
                    #3;
                    sensor_reset_n = 1'b0;
                    reset_n = 1'b0;
                    $display("[sensor_rx] reset asserted at %0t for %0d pairs", $time, reset_pairs);
                end
                3: begin
                    code = $fscanf(file, "%d", fields[0]);
                    core_half_period = fields[0] / 2000.0;
                    $display("[sensor_rx] core period %0.1f ns at %0t", 2 * core_half_period, $time);
                end
                default: begin
                    $display("FAIL unknown record %0d", record);
                    errors++;
                end
            endcase
        end

        #2000;
        if (expected.size() != 0) begin
            $display("FAIL the stream ended %0d items early; next expected kind %0d", expected.size(), expected[0].kind);
            errors++;
        end
        if (!totals_seen || framing != totals[0] || overflows != totals[1] || starts != totals[2]) begin
            $display("FAIL status pulses: framing %0d overflow %0d frame started %0d, expected %0d %0d %0d",
                     framing, overflows, starts, totals[0], totals[1], totals[2]);
            errors++;
        end
        $display("[sensor_rx] %0d pairs, %0d items; framing %0d, overflow %0d, frames started %0d",
                 pairs, items, framing, overflows, starts);
        if (errors == 0 && items > 0) begin
            $display("PASS sensor_rx");
        end else begin
            $display("FAIL sensor_rx: %0d errors", errors);
        end
        $finish;
    end

endmodule
