// Horizontal wavelet testbench

`timescale 1ns/1ps

module wavelet_h_tb;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;

    logic        row_valid = 1'b0;
    logic [1:0]  row_kind = '0;
    logic [15:0] row_data = '0;
    logic        row_first = 1'b0;
    logic        row_last = 1'b0;

    logic        coef_valid;
    logic [1:0]  coef_kind;
    logic [2:0]  coef_block;
    logic [6:0]  coef_index;
    logic [15:0] coef_data;

    // Expected coefficients of each block, and the event that ends the segment
    int expected_index [8][$];
    int expected_data [8][$];
    int expected_event [$];
    int expected_file;
    bit expected_done = 1'b0;

    int errors = 0;
    int coefficients = 0;
    int events = 0;
    int segments = 0;
    int most_waiting [4] = '{0, 0, 0, 0};
    bit inputs_done = 1'b0;

    wavelet_h u_dut (
        .clock      (clock),
        .reset_n    (reset_n),
        .row_valid  (row_valid),
        .row_kind   (row_kind),
        .row_data   (row_data),
        .row_first  (row_first),
        .row_last   (row_last),
        .coef_valid (coef_valid),
        .coef_kind  (coef_kind),
        .coef_block (coef_block),
        .coef_index (coef_index),
        .coef_data  (coef_data)
    );

    always #3.75 clock = ~clock;

    // Load the expected coefficients up to and including the next event
    task automatic load_segment();
        int code;
        int record;
        int fields [3];
        while (!expected_done) begin
            code = $fscanf(expected_file, "%d", record);
            if (code != 1 || record == 9) begin
                expected_done = 1'b1;
                break;
            end
            if (record == 1) begin
                code = $fscanf(expected_file, "%d", fields[0]);
                expected_event.push_back(fields[0]);
                break;
            end
            code = $fscanf(expected_file, "%d %d %d", fields[0], fields[1], fields[2]);
            expected_index[fields[0]].push_back(fields[1]);
            expected_data[fields[0]].push_back(fields[2]);
        end
    endtask

    function automatic int waiting_total();
        int total = 0;
        for (int block = 0; block < 8; block++) begin
            total += expected_index[block].size();
        end
        return total;
    endfunction

    // Check the coefficient stream block by block
    always @(posedge clock) begin
        if (reset_n && coef_valid) begin
            if (coef_kind == 2'd0) begin
                coefficients++;
                if (expected_index[coef_block].size() == 0) begin
                    if (errors < 10) begin
                        $display("FAIL unexpected coefficient block %0d index %0d in segment %0d", coef_block, coef_index, segments);
                    end
                    errors++;
                end else begin
                    int want_index;
                    int want_data;
                    want_index = expected_index[coef_block].pop_front();
                    want_data = expected_data[coef_block].pop_front();
                    if (coef_index != want_index[6:0] || coef_data != want_data[15:0]) begin
                        if (errors < 10) begin
                            $display("FAIL block %0d: index %0d data %0d, expected index %0d data %0d",
                                     coef_block, coef_index, $signed(coef_data), want_index, $signed(want_data[15:0]));
                        end
                        errors++;
                    end
                end
            end else begin
                events++;
                if (waiting_total() != 0) begin
                    $display("FAIL event %0d came before %0d coefficients", coef_kind, waiting_total());
                    errors++;
                    for (int block = 0; block < 8; block++) begin
                        expected_index[block].delete();
                        expected_data[block].delete();
                    end
                end
                if (expected_event.size() == 0) begin
                    $display("FAIL unexpected event %0d", coef_kind);
                    errors++;
                end else if (expected_event.pop_front() != int'(coef_kind)) begin
                    $display("FAIL event %0d out of order", coef_kind);
                    errors++;
                end
                segments++;
                load_segment();
            end
        end
    end

    // Watch the band queues for overflow
    always @(posedge clock) begin
        int waiting [4];
        waiting[0] = int'(u_dut.g_band[0].u_queue.write_pointer - u_dut.g_band[0].u_queue.read_pointer) & ((1 << $bits(u_dut.g_band[0].u_queue.write_pointer)) - 1);
        waiting[1] = int'(u_dut.g_band[1].u_queue.write_pointer - u_dut.g_band[1].u_queue.read_pointer) & ((1 << $bits(u_dut.g_band[1].u_queue.write_pointer)) - 1);
        waiting[2] = int'(u_dut.g_band[2].u_queue.write_pointer - u_dut.g_band[2].u_queue.read_pointer) & ((1 << $bits(u_dut.g_band[2].u_queue.write_pointer)) - 1);
        waiting[3] = int'(u_dut.g_band[3].u_queue.write_pointer - u_dut.g_band[3].u_queue.read_pointer) & ((1 << $bits(u_dut.g_band[3].u_queue.write_pointer)) - 1);
        for (int band = 0; band < 4; band++) begin
            if (waiting[band] > most_waiting[band]) begin
                most_waiting[band] = waiting[band];
            end
        end
        if ((u_dut.g_band[0].u_queue.full && u_dut.g_band[0].u_queue.push)
            || (u_dut.g_band[1].u_queue.full && u_dut.g_band[1].u_queue.push)
            || (u_dut.g_band[2].u_queue.full && u_dut.g_band[2].u_queue.push)
            || (u_dut.g_band[3].u_queue.full && u_dut.g_band[3].u_queue.push)) begin
            $display("FAIL a band queue overflowed");
            errors++;
        end
    end

    // Drive the rows
    initial begin
        int file;
        int code;
        int fields [5];
        int items = 0;
        string folder;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL no +vectors given");
            $finish;
        end
        file = $fopen({folder, "/wavelet_h_in.txt"}, "r");
        expected_file = $fopen({folder, "/wavelet_h_expected.txt"}, "r");
        if (file == 0 || expected_file == 0) begin
            $display("FAIL cannot open the vectors in %s", folder);
            $finish;
        end
        load_segment();

        repeat (3) @(posedge clock);
        reset_n <= 1'b1;
        @(posedge clock);

        forever begin
            code = $fscanf(file, "%d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4]);
            if (code != 5 || fields[0] < 0) begin
                break;
            end
            row_valid <= 1'b0;
            repeat (fields[0]) @(posedge clock);
            row_valid <= 1'b1;
            row_kind <= fields[1][1:0];
            row_data <= fields[2][15:0];
            row_first <= fields[3][0];
            row_last <= fields[4][0];
            @(posedge clock);
            items++;
            if (items % 5000 == 0) begin
                $display("[wavelet_h] %0d items sent, %0d coefficients checked", items, coefficients);
            end
        end
        row_valid <= 1'b0;

        repeat (200) @(posedge clock);
        if (waiting_total() != 0 || expected_event.size() != 0 || !expected_done) begin
            $display("FAIL %0d coefficients and %0d events never came", waiting_total(), expected_event.size());
            errors++;
        end
        $display("[wavelet_h] %0d coefficients and %0d events checked; most waiting in L3 %0d, H3 %0d, H2 %0d, H1 %0d",
                 coefficients, events, most_waiting[0], most_waiting[1], most_waiting[2], most_waiting[3]);
        if (errors == 0 && coefficients > 0) begin
            $display("PASS wavelet_h");
        end else begin
            $display("FAIL wavelet_h: %0d errors", errors);
        end
        $finish;
    end

endmodule
