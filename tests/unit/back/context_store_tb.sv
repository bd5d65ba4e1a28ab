// Context store unit testbench

`timescale 1ns/1ps

module context_store_tb;

    parameter int LANES = 6;
    localparam real HALF_PERIOD = 3.75;

    logic clock = 1'b0;
    logic reset_n = 1'b0;

    logic [LANES-1:0]    context_request = '0;
    logic [LANES-1:0]    context_save = '0;
    logic [4*LANES-1:0]  context_position = '0;
    logic [6*LANES-1:0]  context_sequence = '0;
    logic [32*LANES-1:0] context_write_data;
    logic [LANES-1:0]    context_grant;
    logic [2:0]          context_word;
    logic [LANES-1:0]    context_read_valid;
    logic [31:0]         context_read_data;
    logic [6*16-1:0]     saved_count;

    context_store #(
        .LANES (LANES)
    ) dut (
        .clock              (clock),
        .reset_n            (reset_n),
        .shift              (1'b0),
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

    always #(HALF_PERIOD) clock = ~clock;

    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    // lane context flops, read combinationally by word
    logic [31:0] lane_contexts [LANES][8];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            context_write_data[32*lane +: 32] = lane_contexts[lane][context_word];
        end
    end

    // reference store and scoreboard
    logic [31:0] reference [2][16][8];
    int          reference_count [16];
    int          pending_count [16];
    int          last_save_position;
    logic        last_save_half;

    // loads in flight
    logic [31:0] load_expected [LANES][8];
    int          load_words [LANES];

    // statistics
    int grants [LANES];
    int saves = 0;
    int loads = 0;
    int bursts = 0;
    int longest_wait = 0;
    int grant_order [$];

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors < 20) begin
                $display("  ERROR at cycle %0d: %s", cycle, message);
            end
        end
    endtask

    always @(negedge clock) begin
        if (reset_n) begin
            cycle++;
        end
    end

    // Check every burst on the macro: 8 consecutive accesses to one block
    int       burst_length = 0;
    logic     burst_write;
    logic [4:0] burst_block;
    always @(posedge clock) begin
        if (reset_n) begin
            if (dut.u_memory.enable) begin
                if (burst_length == 0) begin
                    burst_write = dut.u_memory.write;
                    burst_block = dut.u_memory.address[7:3];
                    bursts++;
                end
                check(dut.u_memory.write == burst_write && dut.u_memory.address[7:3] == burst_block
                      && dut.u_memory.address[2:0] == 3'(burst_length % 8),
                      $sformatf("access %0d of a burst at address %h", burst_length, dut.u_memory.address));
                burst_length++;
                check(burst_length <= 8, "burst longer than 8 accesses");
                if (burst_length == 8) begin
                    burst_length = 0;
                end
            end else begin
                check(burst_length == 0, $sformatf("burst broken after %0d accesses", burst_length));
            end
        end
    end

    // Check grants and loaded words; follow the scoreboard
    always @(negedge clock) begin
        if (reset_n) begin
            check($countones(context_grant) <= 1, "grant not one-hot");
            check($countones(context_read_valid) <= 1, "read valid not one-hot");
            for (int lane = 0; lane < LANES; lane++) begin
                if (context_grant[lane]) begin
                    check(context_request[lane], $sformatf("grant to lane %0d without a request", lane));
                end
                if (context_read_valid[lane]) begin
                    check(context_word == 3'(load_words[lane]), $sformatf("lane %0d load word %0d, expected %0d",
                                                                          lane, context_word, load_words[lane]));
                    check(context_read_data == load_expected[lane][context_word],
                          $sformatf("lane %0d load word %0d: %h, expected %h", lane, context_word,
                                    context_read_data, load_expected[lane][context_word]));
                    load_words[lane]++;
                end
            end
            for (int position = 0; position < 16; position++) begin
                if (saved_count[6*position +: 6] != 6'(reference_count[position])) begin
                    check(pending_count[position] > 0 && saved_count[6*position +: 6] == 6'(reference_count[position] + 1),
                          $sformatf("saved_count of position %0d is %0d, expected %0d", position,
                                    saved_count[6*position +: 6], reference_count[position]));
                    check(position == last_save_position, "count of a position other than the last save's");
                    for (int w = 0; w < 8; w++) begin
                        check(dut.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{last_save_half, 4'(position), 3'(w)}]
                              == reference[last_save_half][position][w],
                              $sformatf("saved_count of position %0d rose before word %0d was written", position, w));
                    end
                    reference_count[position] = (reference_count[position] + 1) % 64;
                    pending_count[position]--;
                end
            end
        end
    end

    // Request like a lane: hold until the grant, drop it a cycle later
    task automatic request(input int lane, input bit save, input int position, input int number);
        longint asked;
        @(negedge clock);
        context_request[lane] <= 1'b1;
        context_save[lane] <= save;
        context_position[4*lane +: 4] <= 4'(position);
        context_sequence[6*lane +: 6] <= 6'(number);
        asked = cycle;
        do begin
            @(negedge clock);
        end while (!context_grant[lane]);
        grants[lane]++;
        grant_order.push_back(lane);
        if (int'(cycle - asked) > longest_wait) begin
            longest_wait = int'(cycle - asked);
        end
        if (save) begin
            saves++;
            for (int w = 0; w < 8; w++) begin
                reference[number % 2][position][w] = lane_contexts[lane][w];
            end
            pending_count[position]++;
            last_save_position = position;
            last_save_half = 1'(number % 2);
        end else begin
            loads++;
            for (int w = 0; w < 8; w++) begin
                load_expected[lane][w] = reference[(number + 1) % 2][position][w];
            end
            load_words[lane] = 0;
        end
        @(posedge clock);
        context_request[lane] <= 1'b0;
        if (save) begin
            // Keep the contexts still through the burst, as a lane does
            repeat (9) @(posedge clock);
        end else begin
            while (load_words[lane] < 8) begin
                @(negedge clock);
            end
        end
    endtask

    task automatic scramble(input int lane);
        for (int w = 0; w < 8; w++) begin
            lane_contexts[lane][w] = $urandom;
        end
    endtask

    // A lane saving and loading at random positions
    task automatic random_lane(input int lane, input int operations);
        for (int operation = 0; operation < operations; operation++) begin
            int position;
            position = $urandom_range(0, 3) + 4 * (lane % 2);
            scramble(lane);
            request(lane, 1'b1, position, $urandom_range(0, 63));
            scramble(lane);
            request(lane, 1'b0, position, $urandom_range(0, 63));
            repeat ($urandom_range(0, 30)) @(negedge clock);
        end
    endtask

    // Run the lanes side by side in one phase
    int phase = 0;
    int phase_serial = 0;
    int lanes_done = 0;

    task automatic run_phase(input int number);
        lanes_done = 0;
        phase = number;
        phase_serial++;
        wait (lanes_done == LANES);
    endtask

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_process
        initial begin
            int serial;
            serial = 0;
            forever begin
                wait (phase_serial != serial);
                serial = phase_serial;
                if (phase == 2) begin
                    for (int round = 0; round < 4; round++) begin
                        request(lane, 1'b0, lane, 1);
                    end
                end else if (phase == 3) begin
                    random_lane(lane, 40);
                end
                lanes_done++;
            end
        end
    end

    initial begin
        for (int position = 0; position < 16; position++) begin
            reference_count[position] = 0;
            pending_count[position] = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            grants[lane] = 0;
            load_words[lane] = 8;
            scramble(lane);
        end

        repeat (5) @(negedge clock);
        reset_n = 1'b1;
        repeat (3) @(negedge clock);

        // Save and load back, both halves
        $display("test 1: save and load back at every position and both halves");
        for (int position = 0; position < 16; position++) begin
            scramble(position % LANES);
            request(position % LANES, 1'b1, position, 0);
            scramble(position % LANES);
            request(position % LANES, 1'b1, position, 1);
        end
        for (int position = 0; position < 16; position++) begin
            request((position + 1) % LANES, 1'b0, position, 1);
            request((position + 2) % LANES, 1'b0, position, 2);
        end
        repeat (20) @(negedge clock);
        $display("  %0d saves, %0d loads, %0d bursts", saves, loads, bursts);

        // Every lane asks at once: grants must go round the lanes in order
        $display("test 2: round robin with every lane requesting");
        grant_order.delete();
        longest_wait = 0;
        run_phase(2);
        for (int index = 1; index < grant_order.size(); index++) begin
            check(grant_order[index] == (grant_order[index - 1] + 1) % LANES,
                  $sformatf("grant %0d went to lane %0d after lane %0d", index, grant_order[index], grant_order[index - 1]));
        end
        check(longest_wait <= 10 * LANES + 2, $sformatf("longest wait %0d cycles", longest_wait));
        $display("  %0d grants in lane order, longest wait %0d cycles", grant_order.size(), longest_wait);

        // Lanes at random, colliding on positions
        $display("test 3: random saves and loads from every lane");
        longest_wait = 0;
        run_phase(3);
        repeat (20) @(negedge clock);
        check(longest_wait <= 10 * LANES + 2, $sformatf("longest wait %0d cycles", longest_wait));
        $display("  %0d saves, %0d loads, longest wait %0d cycles", saves, loads, longest_wait);

        // The scoreboard counts modulo 64
        $display("test 4: saved_count wraps after 64 saves");
        for (int save = 0; save < 70; save++) begin
            request(save % LANES, 1'b1, 15, save);
        end
        repeat (20) @(negedge clock);
        check(saved_count[6*15 +: 6] == 6'(reference_count[15]), "count of position 15 after the wrap");
        $display("  position 15 count %0d after 72 saves", saved_count[6*15 +: 6]);

        for (int lane = 0; lane < LANES; lane++) begin
            $display("  lane %0d: %0d grants", lane, grants[lane]);
        end
        $display("checks %0d, errors %0d, bursts %0d", checks, errors, bursts);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #5ms;
        $display("  phase %0d, lanes done %0d, requests %b, saves %0d, loads %0d, load words %p", phase, lanes_done, context_request, saves, loads, load_words);
        $display("FAIL: time-out");
        $finish;
    end

endmodule
