// Stabilizer testbench

`timescale 1ns/1ps

module stabilizer_tb;

    localparam int LATENCY = 6;

    logic         clock = 1'b0;
    logic         reset_n = 1'b0;
    logic [11:0]  offset = '0;
    logic [11:0]  gain = '0;
    logic [15:0]  recip = '0;
    logic [395:0] table_values = '0;

    logic         in_valid = 1'b0;
    logic [1:0]   in_kind = '0;
    logic [11:0]  in_data = '0;
    logic [10:0]  in_line = '0;
    logic         in_line_start = 1'b0;
    logic         in_line_end = 1'b0;
    logic         in_last_line = 1'b0;

    logic         out_valid;
    logic [1:0]   out_kind;
    logic [11:0]  out_data;
    logic [10:0]  out_line;
    logic         out_line_start;
    logic         out_line_end;
    logic         out_last_line;

    // Expected items in order, with the cycle each was sent
    typedef struct {
        int kind;
        int data;
        int line;
        int flags;
        longint cycle;
    } item_t;

    item_t expected [$];
    longint sent_cycles [$];
    longint cycle = 0;
    int errors = 0;
    int checks = 0;
    bit done = 1'b0;

    stabilizer u_dut (
        .clock                 (clock),
        .reset_n               (reset_n),
        .offset                (offset),
        .gain                  (gain),
        .recip                 (recip),
        .table_values          (table_values),
        .in_stream_valid       (in_valid),
        .in_stream_kind        (in_kind),
        .in_stream_data        (in_data),
        .in_stream_line        (in_line),
        .in_stream_line_start  (in_line_start),
        .in_stream_line_end    (in_line_end),
        .in_stream_last_line   (in_last_line),
        .out_stream_valid      (out_valid),
        .out_stream_kind       (out_kind),
        .out_stream_data       (out_data),
        .out_stream_line       (out_line),
        .out_stream_line_start (out_line_start),
        .out_stream_line_end   (out_line_end),
        .out_stream_last_line  (out_last_line)
    );

    always #3.75 clock = ~clock;

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    // Note the cycle each item enters
    always @(posedge clock) begin
        if (reset_n && in_valid) begin
            sent_cycles.push_back(cycle);
        end
    end

    // Check each output against the next expected item
    always @(posedge clock) begin
        if (reset_n && out_valid) begin
            item_t want;
            if (expected.size() == 0 || sent_cycles.size() == 0) begin
                $display("FAIL unexpected output at cycle %0d", cycle);
                errors++;
            end else begin
                want = expected.pop_front();
                want.cycle = sent_cycles.pop_front();
                checks++;
                if (out_kind != want.kind[1:0] || out_line != want.line[10:0]
                    || {out_line_start, out_line_end, out_last_line} != want.flags[2:0]
                    || (want.kind == 0 && out_data != want.data[11:0])
                    || cycle - want.cycle != LATENCY) begin
                    if (errors < 10) begin
                        $display("FAIL item %0d: kind %0d data %0d line %0d flags %b after %0d cycles, expected kind %0d data %0d line %0d flags %b after %0d",
                                 checks, out_kind, out_data, out_line, {out_line_start, out_line_end, out_last_line},
                                 cycle - want.cycle, want.kind, want.data, want.line, want.flags[2:0], LATENCY);
                    end
                    errors++;
                end
            end
        end
    end

    // Drive the vectors
    initial begin
        int file;
        int code;
        int record;
        int fields [40];
        string path;
        int configs = 0;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL no +vectors given");
            $finish;
        end
        file = $fopen({path, "/stabilizer.txt"}, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end

        repeat (3) @(posedge clock);
        reset_n <= 1'b1;

        while (!$feof(file)) begin
            code = $fscanf(file, "%d", record);
            if (code != 1) begin
                break;
            end
            if (record == 9) begin
                break;
            end

            // Load a configuration once the pipeline is empty
            if (record == 0) begin
                for (int i = 0; i < 36; i++) begin
                    code = $fscanf(file, "%d", fields[i]);
                end
                wait (expected.size() == 0);
                @(posedge clock);
                offset <= fields[0][11:0];
                gain <= fields[1][11:0];
                recip <= fields[2][15:0];
                for (int i = 0; i < 33; i++) begin
                    table_values[12 * i +: 12] <= fields[3 + i][11:0];
                end
                configs++;
                $display("[stabilizer] configuration %0d: offset %0d gain %0d recip %0d", configs, fields[0], fields[1], fields[2]);
                continue;
            end

            // Send one item after its gap
            for (int i = 0; i < 8; i++) begin
                code = $fscanf(file, "%d", fields[i]);
            end
            repeat (fields[0]) @(posedge clock);
            in_valid <= 1'b1;
            in_kind <= fields[1][1:0];
            in_data <= fields[2][11:0];
            in_line <= fields[3][10:0];
            in_line_start <= fields[4][0];
            in_line_end <= fields[5][0];
            in_last_line <= fields[6][0];
            expected.push_back('{kind: fields[1], data: fields[7], line: fields[3],
                                 flags: (fields[4] << 2) | (fields[5] << 1) | fields[6], cycle: 0});
            @(posedge clock);
            in_valid <= 1'b0;
        end

        repeat (LATENCY + 4) @(posedge clock);
        if (expected.size() != 0) begin
            $display("FAIL %0d items never came out", expected.size());
            errors++;
        end
        $display("[stabilizer] %0d items checked in %0d configurations", checks, configs);
        if (errors == 0 && checks > 0) begin
            $display("PASS stabilizer");
        end else begin
            $display("FAIL stabilizer: %0d errors", errors);
        end
        $finish;
    end

endmodule
