// Dispatcher unit testbench

`timescale 1ns/1ps

module dispatch_tb;

    parameter int LANES = 6;
    localparam real HALF_PERIOD = 3.75;
    localparam logic [1:0] KIND_COEFFICIENT = 2'd0;
    localparam logic [1:0] KIND_FRAME_START = 2'd1;
    localparam logic [1:0] KIND_FRAME_ABORT = 2'd3;

    typedef struct packed {
        logic [1:0]  kind;
        logic [2:0]  block;
        logic [6:0]  index;
        logic [15:0] data;
    } item_t;

    logic clock = 1'b0;
    logic reset_n = 1'b0;
    logic chip_reset_n = 1'b0;

    logic        low_coef_valid = 1'b0;
    logic [1:0]  low_coef_kind = '0;
    logic [2:0]  low_coef_block = '0;
    logic [6:0]  low_coef_index = '0;
    logic [15:0] low_coef_data = '0;
    logic        high_coef_valid = 1'b0;
    logic [1:0]  high_coef_kind = '0;
    logic [2:0]  high_coef_block = '0;
    logic [6:0]  high_coef_index = '0;
    logic [15:0] high_coef_data = '0;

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
    logic [LANES-1:0]   lane_slot_free = '0;
    logic [2*LANES-1:0] lane_free_slot = '0;
    logic               packet_valid;
    logic               packet_ready = 1'b1;
    logic [31:0]        packet_data;
    logic               packet_last;
    logic               sent_packet = 1'b0;
    logic               sent_frame = 1'b0;
    logic               status_drop;

    dispatch #(
        .LANES (LANES)
    ) dut (
        .clock              (clock),
        .reset_n            (reset_n),
        .chip_reset_n       (chip_reset_n),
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
        .packet_valid       (packet_valid),
        .packet_ready       (packet_ready),
        .packet_data        (packet_data),
        .packet_last        (packet_last),
        .sent_packet        (sent_packet),
        .sent_frame         (sent_frame),
        .status_drop        (status_drop)
    );

    always #(HALF_PERIOD) clock = ~clock;

    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    // stimulus
    item_t low_items [$];
    item_t high_items [$];
    real   low_rate = 1.0;
    real   high_rate = 1.0;

    // expected blocks by key {frame, precinct, position}
    logic [15:0] expected [int][128];
    int          frame_number = -1;
    int          precinct_number = 0;

    // reference numbering of closes at each position
    int reference_sequence [16];
    int reference_initial [16];
    int next_precinct [16];
    int outcome [int];              // 1 closed, 2 dropped
    int driven_frame = -1;
    int position_frame [16];
    int first_closes = 0;
    int frame_one_closes = 0;
    int frame_bit_closes [2] = '{0, 0};
    int low_row_closes [2] = '{0, 0};

    // reference frame bit of each frame that opens a block
    int frame_bit_ref [int];
    int reference_latest = 1;

    // output port model: packets in closing order after a delay, each on the port for a
    // few cycles, sent_frame from its header on and a sent_packet pulse after its last word
    localparam int PACKET_CYCLES = 4;
    int     port_queue_bit [$];
    longint port_queue_time [$];
    int     port_delay = 60;
    int     port_starts = -1;
    int     port_wholes = -1;
    int     port_cycles_left = 0;
    int     port_current_bit = 0;
    int     port_last_bit = 1;

    // lane model
    logic [31:0] lane_memory [LANES][4][64];
    int          lane_queue_slot [LANES][8];
    longint      lane_queue_time [LANES][8];
    int          lane_queue_count [LANES];
    int          free_delay = 40;
    bit          lanes_hold = 0;
    bit          model_busy [LANES][4];

    // counters
    int closes = 0;
    int drop_packets = 0;
    int drop_pulses = 0;
    int choice_checks = 0;
    int dual_opens = 0;

    function automatic int block_key(int frame, int precinct, int position);
        return (frame * 4096 + precinct) * 16 + position;
    endfunction

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors < 20) begin
                $display("  ERROR at cycle %0d: %s", cycle, message);
            end
        end
    endtask

    function automatic logic [3:0] top_plane(int key);
        logic [15:0] total;
        total = '0;
        for (int i = 0; i < 128; i++) begin
            logic [15:0] value;
            value = expected[key][i];
            total |= value[15] ? -value : value;
        end
        if (total[15]) begin
            return 4'd14;
        end
        for (int plane = 14; plane >= 0; plane--) begin
            if (total[plane]) begin
                return 4'(plane);
            end
        end
        return 4'd15;
    endfunction

    // Build the coefficient items of one row of a precinct in the order of the horizontal levels
    task automatic add_row(input bit row, input int frame, input int precinct, input int zero_block);
        int counter [4];
        counter = '{0, 0, 0, 0};
        frame_opens(frame);
        for (int block = 0; block < 8; block++) begin
            int key;
            int amplitude;
            key = block_key(frame, precinct, {row, 3'(block)});
            amplitude = $urandom_range(1, 15);
            for (int i = 0; i < 128; i++) begin
                logic [15:0] value;
                value = 16'($urandom_range(0, (1 << amplitude) - 1));
                if ($urandom_range(0, 1) == 1) begin
                    value = -value;
                end
                if (block == zero_block) begin
                    value = '0;
                end
                expected[key][i] = value;
            end
        end
        for (int t = 0; t < 1024; t++) begin
            int band;
            int number;
            int block;
            item_t item;
            band = (t % 2 == 1) ? 3 : (t % 4 == 2) ? 2 : (t % 8 == 4) ? 1 : 0;
            number = counter[band];
            counter[band]++;
            block = (band == 3) ? 4 + number / 128 : (band == 2) ? 2 + number / 128 : band;
            item.kind = KIND_COEFFICIENT;
            item.block = 3'(block);
            item.index = 7'(number % 128);
            item.data = expected[block_key(frame, precinct, {row, 3'(block)})][number % 128];
            if (row) begin
                high_items.push_back(item);
            end else begin
                low_items.push_back(item);
            end
        end
    endtask

    task automatic add_event(input logic [1:0] kind);
        item_t item;
        item.kind = kind;
        item.block = '0;
        item.index = '0;
        item.data = '0;
        low_items.push_back(item);
        high_items.push_back(item);
    endtask

    task automatic start_frame();
        add_event(KIND_FRAME_START);
        frame_number++;
        precinct_number = 0;
    endtask

    // Give a frame its bit at its first block: the inverse of the last frame that opened one
    function automatic void frame_opens(input int frame);
        if (!frame_bit_ref.exists(frame)) begin
            frame_bit_ref[frame] = 1 - reference_latest;
            reference_latest = frame_bit_ref[frame];
        end
    endfunction

    function automatic int expected_bit();
        return frame_bit_ref.exists(frame_number) ? frame_bit_ref[frame_number] : -1;
    endfunction

    // Map a block to the latest driven frame with its bit while frames overlap, else to the
    // newest frame, and restart the position's reference at its first block of a frame
    bit map_by_bit = 1;

    function automatic int frame_of(input logic frame_bit, input int position);
        int frame;
        frame = driven_frame;
        while (frame > driven_frame - 3 && !(frame_bit_ref.exists(frame) && (!map_by_bit || frame_bit_ref[frame] == int'(frame_bit)))) begin
            frame--;
        end
        if (position_frame[position] != frame) begin
            position_frame[position] = frame;
            next_precinct[position] = 0;
            reference_initial[position] = 1;
        end
        return frame;
    endfunction

    task automatic add_precinct(input int zero_block = -1);
        add_row(1'b0, frame_number, precinct_number, zero_block);
        add_row(1'b1, frame_number, precinct_number, zero_block);
        precinct_number++;
    endtask

    task automatic wait_idle(input int extra = 200);
        while (low_items.size() != 0 || high_items.size() != 0) begin
            @(negedge clock);
        end
        repeat (extra) @(negedge clock);
    endtask

    // Drive both rows
    always @(negedge clock) begin
        low_coef_valid <= 1'b0;
        high_coef_valid <= 1'b0;
        if (reset_n && low_items.size() != 0 && $urandom_range(0, 999) < int'(low_rate * 1000.0)) begin
            item_t item;
            item = low_items.pop_front();
            if (item.kind == KIND_FRAME_START) begin
                driven_frame++;
            end
            low_coef_valid <= 1'b1;
            low_coef_kind <= item.kind;
            low_coef_block <= item.block;
            low_coef_index <= item.index;
            low_coef_data <= item.data;
        end
        if (reset_n && high_items.size() != 0 && $urandom_range(0, 999) < int'(high_rate * 1000.0)) begin
            item_t item;
            item = high_items.pop_front();
            high_coef_valid <= 1'b1;
            high_coef_kind <= item.kind;
            high_coef_block <= item.block;
            high_coef_index <= item.index;
            high_coef_data <= item.data;
        end
    end

    // Reference slot choice from the slots in use
    function automatic void choose(input logic [4*LANES-1:0] in_use, output bit found, output int lane, output int slot);
        int best_count;
        found = 0;
        best_count = 5;
        lane = 0;
        slot = 0;
        for (int l = 0; l < LANES; l++) begin
            int count;
            count = 0;
            for (int s = 0; s < 4; s++) begin
                count += int'(in_use[4*l + s]);
            end
            if (count < 4 && count < best_count) begin
                best_count = count;
                lane = l;
                found = 1;
            end
        end
        if (found) begin
            for (int s = 3; s >= 0; s--) begin
                if (!in_use[4*lane + s]) begin
                    slot = s;
                end
            end
        end
    endfunction

    // Check every opening against the rule, the L row first
    always @(negedge clock) begin
        if (reset_n) begin
            logic [4*LANES-1:0] in_use;
            bit found;
            int lane;
            int slot;
            in_use = dut.slot_in_use;
            if (dut.low_open_request) begin
                choose(in_use, found, lane, slot);
                check(dut.low_open_granted == found, "L row grant against the rule");
                if (found) begin
                    check(dut.low_open_lane == 3'(lane) && dut.low_open_slot == 2'(slot),
                          $sformatf("L row took lane %0d slot %0d, rule gives %0d/%0d",
                                    dut.low_open_lane, dut.low_open_slot, lane, slot));
                    in_use[4*lane + slot] = 1'b1;
                end
                choice_checks++;
            end
            if (dut.high_open_request) begin
                choose(in_use, found, lane, slot);
                check(dut.high_open_granted == found, "H row grant against the rule");
                if (found) begin
                    check(dut.high_open_lane == 3'(lane) && dut.high_open_slot == 2'(slot),
                          $sformatf("H row took lane %0d slot %0d, rule gives %0d/%0d",
                                    dut.high_open_lane, dut.high_open_slot, lane, slot));
                end
                choice_checks++;
                if (dut.low_open_request) begin
                    dual_opens++;
                end
            end
        end
    end

    // Lane model: store words, check closes, free slots after a delay
    always @(negedge clock) begin
        lane_slot_free <= '0;
        if (reset_n) begin
            cycle++;
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_write_enable[lane]) begin
                    lane_memory[lane][lane_write_address[7:6]][lane_write_address[5:0]] = lane_write_data;
                end
            end
            check($countones(lane_write_enable) <= 1, "write enable not one-hot");
            check($countones(lane_close_valid) <= 1, "close valid not one-hot");
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_close_valid[lane]) begin
                    int frame;
                    int precinct;
                    int key;
                    bit data_ok;
                    closes++;
                    frame = frame_of(close_frame, close_position);
                    check(!map_by_bit || (frame_bit_ref.exists(frame) && frame_bit_ref[frame] == int'(close_frame)),
                          $sformatf("frame %0d position %0d closed with frame bit %0d, the rule gives %0d",
                                    frame, close_position, close_frame, frame_bit_ref.exists(frame) ? frame_bit_ref[frame] : -1));
                    precinct = next_precinct[close_position];
                    key = block_key(frame, precinct, close_position);
                    check(expected.exists(key), $sformatf("close of an unknown block %0d/%0d/%0d", frame, precinct, close_position));
                    check(close_precinct == 6'(precinct), $sformatf("close precinct %0d, expected %0d", close_precinct, precinct));
                    check(!model_busy[lane][close_slot], "close into a slot the lane still holds");
                    model_busy[lane][close_slot] = 1;
                    data_ok = 1;
                    if (expected.exists(key)) begin
                        for (int w = 0; w < 64; w++) begin
                            if (lane_memory[lane][close_slot][w] != {expected[key][2*w+1], expected[key][2*w]}) begin
                                data_ok = 0;
                            end
                        end
                        check(close_top == top_plane(key), $sformatf("close top %0d, expected %0d", close_top, top_plane(key)));
                    end
                    check(data_ok, $sformatf("block %0d/%0d/%0d data in lane %0d slot %0d", frame, precinct, close_position, lane, close_slot));
                    check(close_first == 1'(reference_initial[close_position]),
                          $sformatf("close_first %0d at position %0d precinct %0d", close_first, close_position, precinct));
                    check(close_sequence == 6'(reference_sequence[close_position]),
                          $sformatf("close_sequence %0d, expected %0d", close_sequence, reference_sequence[close_position]));
                    first_closes += int'(close_first);
                    frame_one_closes += int'(close_frame);
                    frame_bit_closes[close_frame]++;
                    if (close_position < 4'd8) begin
                        low_row_closes[close_frame]++;
                    end
                    port_queue_bit.push_back(int'(close_frame));
                    port_queue_time.push_back(cycle + longint'(port_delay));
                    reference_sequence[close_position] = (reference_sequence[close_position] + 1) % 64;
                    reference_initial[close_position] = 0;
                    next_precinct[close_position]++;
                    outcome[key] = 1;
                    check(lane_queue_count[lane] < 4, "lane holds more than four blocks");
                    lane_queue_slot[lane][lane_queue_count[lane]] = int'(close_slot);
                    lane_queue_time[lane][lane_queue_count[lane]] = cycle + longint'(free_delay);
                    lane_queue_count[lane]++;
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (!lanes_hold && lane_queue_count[lane] != 0 && lane_queue_time[lane][0] <= cycle) begin
                    int slot;
                    slot = lane_queue_slot[lane][0];
                    for (int entry = 0; entry < 7; entry++) begin
                        lane_queue_slot[lane][entry] = lane_queue_slot[lane][entry + 1];
                        lane_queue_time[lane][entry] = lane_queue_time[lane][entry + 1];
                    end
                    lane_queue_count[lane]--;
                    lane_slot_free[lane] <= 1'b1;
                    lane_free_slot[2*lane +: 2] <= 2'(slot);
                    model_busy[lane][slot] = 0;
                end
            end
        end
    end

    // Send closed blocks and drop packets at the port, one packet at a time
    // port_starts and port_wholes limit the packets that may start and end, so that a
    // packet can be held on the port with its last word missing until a reset cuts it.
    always @(negedge clock) begin
        sent_packet <= 1'b0;
        if (reset_n && port_cycles_left > 0) begin
            if (port_cycles_left > 1 || port_wholes != 0) begin
                port_cycles_left--;
                if (port_cycles_left == 0) begin
                    sent_packet <= 1'b1;
                    if (port_wholes > 0) begin
                        port_wholes--;
                    end
                end
            end
        end else if (reset_n && port_starts != 0 && port_queue_bit.size() != 0 && port_queue_time[0] <= cycle) begin
            port_current_bit = port_queue_bit.pop_front();
            void'(port_queue_time.pop_front());
            sent_frame <= 1'(port_current_bit);
            port_cycles_left = PACKET_CYCLES;
            if (port_starts > 0) begin
                port_starts--;
            end
        end
    end

    // The FPGA takes a packet whole at the edge that samples its pulse
    always @(posedge clock) begin
        if (reset_n && sent_packet) begin
            port_last_bit = int'(sent_frame);
        end
    end

    // Drops of both rows in one cycle enter the queue alternately, the L row first after a reset
    bit reference_prefer_high = 0;
    int dual_drops = 0;
    always @(negedge clock) begin
        if (!reset_n) begin
            reference_prefer_high = 0;
        end else if (dut.low_drop_valid && dut.high_drop_valid && dut.drop_room) begin
            check(dut.high_drop_take == reference_prefer_high && dut.low_drop_take == !reference_prefer_high,
                  $sformatf("both rows drop, the %0s row enters the queue, the rule gives the %0s row",
                            dut.high_drop_take ? "H" : "L", reference_prefer_high ? "H" : "L"));
            reference_prefer_high = !reference_prefer_high;
            dual_drops++;
        end
    end

    // Count the drop pulses
    always @(negedge clock) begin
        if (reset_n && status_drop) begin
            drop_pulses++;
        end
    end

    // Check each drop packet as the handshake completes
    always @(posedge clock) begin
        if (reset_n) begin
            if (packet_valid && packet_ready) begin
                int position;
                int frame;
                int precinct;
                int key;
                drop_packets++;
                position = int'(packet_data[31:28]);
                frame = frame_of(packet_data[27], position);
                check(!map_by_bit || (frame_bit_ref.exists(frame) && frame_bit_ref[frame] == int'(packet_data[27])),
                      $sformatf("frame %0d position %0d dropped with frame bit %0d, the rule gives %0d",
                                frame, position, packet_data[27], frame_bit_ref.exists(frame) ? frame_bit_ref[frame] : -1));
                precinct = next_precinct[position];
                key = block_key(frame, precinct, position);
                check(packet_last, "drop packet without last");
                check(packet_data[26:21] == 6'(precinct), $sformatf("drop precinct %0d, expected %0d at position %0d",
                                                                    packet_data[26:21], precinct, position));
                check(packet_data[20:0] == {1'b1, 6'd0, 4'd15, 10'd1023}, $sformatf("drop header low bits %h", packet_data[20:0]));
                reference_initial[position] = 1;
                next_precinct[position]++;
                outcome[key] = 2;
                port_queue_bit.push_back(int'(packet_data[27]));
                port_queue_time.push_back(cycle + longint'(port_delay));
            end
        end
    end

    // Randomize packet_ready
    real ready_rate = 1.0;
    always @(negedge clock) begin
        packet_ready <= $urandom_range(0, 999) < int'(ready_rate * 1000.0);
    end

    function automatic int busy_slots();
        int count;
        count = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < 4; slot++) begin
                count += int'(model_busy[lane][slot]);
            end
        end
        return count;
    endfunction

    // Hold the pipeline reset alone, as CONTROL bit 0 does, and clear the model
    // The reset asserts after the negative edge, so that no pulse of the port model
    // scheduled at that edge lands inside it.
    task automatic soft_reset(input int cycles);
        @(negedge clock);
        #(0.5);
        reset_n = 1'b0;
        low_items.delete();
        high_items.delete();

        // Lose the packets not yet sent and the one on the port, and restart the bit from the last whole packet
        sent_packet = 1'b0;
        sent_frame = 1'b0;
        port_cycles_left = 0;
        port_queue_bit.delete();
        port_queue_time.delete();
        reference_latest = port_last_bit;
        repeat (cycles) @(negedge clock);
        for (int position = 0; position < 16; position++) begin
            reference_sequence[position] = 0;
            reference_initial[position] = 1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            lane_queue_count[lane] = 0;
            for (int slot = 0; slot < 4; slot++) begin
                model_busy[lane][slot] = 0;
            end
        end
        reset_n = 1'b1;
        repeat (3) @(negedge clock);
    endtask

    // Drive one frame of one precinct and check that all 16 blocks close with the bit
    task automatic expect_next_frame(input int bit_expected, input string what);
        frame_bit_closes = '{0, 0};
        low_row_closes = '{0, 0};
        start_frame();
        add_precinct();
        wait_idle(300);
        check(expected_bit() == bit_expected, $sformatf("%s the reference gives frame bit %0d, the rule %0d",
                                                        what, expected_bit(), bit_expected));
        check(frame_bit_closes[bit_expected] == 16 && low_row_closes[bit_expected] == 8 && frame_bit_closes[1 - bit_expected] == 0,
              $sformatf("%s %0d blocks closed with frame bit %0d (%0d in the L row) and %0d with %0d, expected 16, 8 and 0",
                        what, frame_bit_closes[bit_expected], bit_expected, low_row_closes[bit_expected],
                        frame_bit_closes[1 - bit_expected], 1 - bit_expected));
    endtask

    function automatic int dut_busy_slots();
        return $countones(dut.slot_in_use);
    endfunction

    initial begin
        int closes_before;
        int drops_before;
        int sequence_before;
        int previous_bit;

        for (int position = 0; position < 16; position++) begin
            position_frame[position] = -1;
            reference_sequence[position] = 0;
            reference_initial[position] = 1;
            next_precinct[position] = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            lane_queue_count[lane] = 0;
            for (int slot = 0; slot < 4; slot++) begin
                model_busy[lane][slot] = 0;
            end
        end

        repeat (5) @(negedge clock);
        reset_n = 1'b1;
        chip_reset_n = 1'b1;
        repeat (3) @(negedge clock);

        // Ties go to the lowest lane and slot
        $display("test 1: slot choice and ties, one precinct at 0.75 coefficients a cycle per row");
        low_rate = 0.75;
        high_rate = 0.75;
        free_delay = 600;
        start_frame();
        add_precinct(5);
        wait_idle(50);
        check(closes == 16, $sformatf("closes %0d, expected 16", closes));
        check(drop_packets == 0, "no drop expected");
        check(frame_one_closes == 0, "the first frame after reset has frame bit 0");
        $display("  %0d closes, %0d openings checked against the rule (%0d in the same cycle)", closes, choice_checks, dual_opens);

        // Fill every slot, so further blocks are dropped
        $display("test 2: drops when all %0d slots are in use", LANES * 4);
        wait_idle(800);
        lanes_hold = 1;
        closes_before = closes;
        add_precinct();
        add_precinct();
        wait_idle(50);
        check(closes - closes_before == LANES * 4, $sformatf("kept %0d blocks, expected %0d", closes - closes_before, LANES * 4));
        check(drop_packets == 32 - LANES * 4, $sformatf("dropped %0d blocks, expected %0d", drop_packets, 32 - LANES * 4));
        check(drop_pulses == drop_packets, $sformatf("status_drop pulses %0d for %0d drops", drop_pulses, drop_packets));
        check(dut_busy_slots() == LANES * 4, "slot count after filling");
        $display("  kept %0d, dropped %0d, status_drop pulses %0d", closes - closes_before, drop_packets, drop_pulses);

        // A dropped block leaves no save behind: its successor starts from
        // the initial states and takes the sequence number after the last kept block
        $display("test 3: successor of a dropped block gets close_first and the next sequence number");
        lanes_hold = 0;
        free_delay = 10;
        sequence_before = first_closes;
        drops_before = drop_packets;
        closes_before = closes;
        while (busy_slots() != 0) begin
            @(negedge clock);
        end
        add_precinct();
        wait_idle(100);
        check(closes - closes_before == 16, "every block of the precinct after the drops is kept");
        check(drop_packets == drops_before, "no new drop");
        check(first_closes - sequence_before == drops_before, $sformatf("%0d closes with close_first after %0d drops",
                                                                          first_closes - sequence_before, drops_before));
        $display("  %0d successors closed with close_first, sequence numbers skip the drops", first_closes - sequence_before);

        // Abort a frame in the middle of a row
        $display("test 4: frame abort with blocks open");
        free_delay = 30;
        drops_before = drop_packets;
        start_frame();
        add_precinct();
        begin
            item_t item;
            add_row(1'b0, frame_number, precinct_number, -1);
            add_row(1'b1, frame_number, precinct_number, -1);
            precinct_number++;
            // Cut both rows after 600 items
            while (low_items.size() > 600 + 1024) begin
                void'(low_items.pop_back());
            end
            while (high_items.size() > 600 + 1024) begin
                void'(high_items.pop_back());
            end
            add_event(KIND_FRAME_ABORT);
        end
        wait_idle(300);
        check(drop_packets - drops_before == 8, $sformatf("abort gave %0d drop packets, expected 8 open blocks", drop_packets - drops_before));
        check(dut_busy_slots() == busy_slots(), $sformatf("slots in use %0d after the abort, lanes hold %0d", dut_busy_slots(), busy_slots()));
        $display("  %0d drop packets for the open blocks, slots released", drop_packets - drops_before);

        // Next frame after the abort, both rows at one coefficient a cycle
        $display("test 5: full rate, both rows at one coefficient a cycle, three frames");
        low_rate = 1.0;
        high_rate = 1.0;
        free_delay = 20;
        drops_before = drop_packets;
        closes_before = closes;
        for (int frame = 0; frame < 3; frame++) begin
            start_frame();
            for (int precinct = 0; precinct < 3; precinct++) begin
                add_precinct(precinct);
            end
        end
        wait_idle(300);
        check(closes - closes_before == 9 * 16, $sformatf("full rate kept %0d of %0d", closes - closes_before, 9 * 16));
        check(drop_packets == drops_before, "full rate dropped blocks");
        $display("  %0d blocks closed with their data, frame bit %0d on the last frame", closes - closes_before, expected_bit());

        // Back-pressure on the drop stream
        $display("test 6: drops with a slow drop stream");
        ready_rate = 0.1;
        lanes_hold = 1;
        drops_before = drop_packets;
        closes_before = closes;
        start_frame();
        for (int precinct = 0; precinct < 3; precinct++) begin
            add_precinct();
        end
        wait_idle(2000);
        check((closes - closes_before) + (drop_packets - drops_before) == 48,
              $sformatf("kept %0d and dropped %0d of 48", closes - closes_before, drop_packets - drops_before));
        check(drop_pulses == drop_packets, "status_drop pulses");
        lanes_hold = 0;
        ready_rate = 1.0;
        wait_idle(300);

        // The frame bit runs on through a soft reset. From here on one frame runs at a
        // time, so each block belongs to the newest frame whatever its bit, and each
        // test checks the bits of its frame's 16 blocks together.
        $display("test 7: a soft reset between frames, after every packet left the port whole");
        map_by_bit = 0;
        start_frame();
        add_precinct();
        wait_idle(300);
        previous_bit = expected_bit();
        check(port_queue_bit.size() == 0 && port_cycles_left == 0 && port_last_bit == previous_bit,
              $sformatf("test 7 starts with %0d packets waiting, the last whole packet's bit %0d, frame bit %0d",
                        port_queue_bit.size() + int'(port_cycles_left != 0), port_last_bit, previous_bit));
        soft_reset(20);
        expect_next_frame(1 - previous_bit, "after the soft reset");
        $display("  frame bit %0d before the soft reset, %0d blocks with frame bit %0d after it",
                 previous_bit, frame_bit_closes[1 - previous_bit], 1 - previous_bit);

        // A frame start that only the H row has seen opens no block, so the soft reset
        // that cuts it leaves the next frame the inverse of the last whole packet
        $display("test 8: a soft reset between the two rows' frame starts");
        begin
            item_t item;
            item.kind = KIND_FRAME_START;
            item.block = '0;
            item.index = '0;
            item.data = '0;
            high_items.push_back(item);
            while (high_items.size() != 0) begin
                @(negedge clock);
            end
            repeat (3) @(negedge clock);
            driven_frame++;
            frame_number++;
        end
        previous_bit = port_last_bit;
        soft_reset(20);
        expect_next_frame(1 - previous_bit, "after the cut frame start");
        $display("  %0d blocks with frame bit %0d in both rows after the cut frame start",
                 frame_bit_closes[1 - previous_bit], 1 - previous_bit);

        // A soft reset before any packet of a frame started: that frame's packets are lost,
        // so the next frame repeats its bit. This test and the ones after it start from the
        // last whole packet at the port, whatever the tests before left.
        $display("test 9: a soft reset before any packet of the frame started at the port");
        previous_bit = port_last_bit;
        reference_latest = previous_bit;
        port_starts = 0;
        frame_bit_closes = '{0, 0};
        start_frame();
        add_precinct();
        wait_idle(300);
        check(expected_bit() == 1 - previous_bit && frame_bit_closes[1 - previous_bit] == 16,
              $sformatf("the held frame has %0d blocks with frame bit %0d and %0d with %0d, the reference bit %0d, expected %0d on all 16",
                        frame_bit_closes[1 - previous_bit], 1 - previous_bit, frame_bit_closes[previous_bit], previous_bit,
                        expected_bit(), 1 - previous_bit));
        soft_reset(20);
        port_starts = -1;
        expect_next_frame(1 - previous_bit, "after a reset that lost every packet of the frame");
        $display("  last whole packet's bit %0d, the lost frame and the next both with bit %0d", previous_bit, 1 - previous_bit);

        // The same with the frame's first packet whole and its second cut on the port
        $display("test 10: a soft reset after the frame's first packet left the port whole");
        previous_bit = port_last_bit;
        reference_latest = previous_bit;
        port_starts = 2;
        port_wholes = 1;
        start_frame();
        add_precinct();
        wait_idle(300);
        check(port_last_bit == 1 - previous_bit && port_cycles_left == 1 && port_current_bit == 1 - previous_bit,
              $sformatf("the frame's first packet left whole with bit %0d, its second is %0s on the port with bit %0d",
                        port_last_bit, port_cycles_left == 1 ? "held" : "not", port_current_bit));
        soft_reset(20);
        port_starts = -1;
        port_wholes = -1;
        expect_next_frame(previous_bit, "after a reset that let one packet of the frame leave whole");
        $display("  the next frame has bit %0d, the inverse of the whole packet", previous_bit);

        // A frame that opens no block leaves the bit as it is
        $display("test 11: a frame start and abort with no block between two frames");
        previous_bit = port_last_bit;
        reference_latest = previous_bit;
        start_frame();
        add_event(KIND_FRAME_ABORT);
        wait_idle(50);
        expect_next_frame(1 - previous_bit, "after a frame without blocks");
        $display("  %0d blocks with frame bit %0d after the frame without blocks", frame_bit_closes[1 - previous_bit], 1 - previous_bit);

        // A reset that cuts the first packet of a frame after its header left: the FPGA
        // drops it, so the next frame takes the inverse of the last whole packet and
        // differs from the frame before the cut one
        $display("test 12: a soft reset that cuts the frame's first packet on the port");
        previous_bit = port_last_bit;
        reference_latest = previous_bit;
        port_starts = 1;
        port_wholes = 0;
        start_frame();
        add_precinct();
        wait_idle(300);
        check(port_last_bit == previous_bit && port_cycles_left == 1 && port_current_bit == 1 - previous_bit && sent_frame == 1'(1 - previous_bit),
              $sformatf("the frame's first packet is %0s on the port with bit %0d, sent_frame %0d, the last whole packet's bit %0d",
                        port_cycles_left == 1 ? "held" : "not", port_current_bit, sent_frame, port_last_bit));
        soft_reset(20);
        port_starts = -1;
        port_wholes = -1;
        expect_next_frame(1 - previous_bit, "after a reset that cut the frame's first packet");
        $display("  the frame before the cut one has bit %0d, the cut frame and the next bit %0d", previous_bit, 1 - previous_bit);

        check(dual_drops > 0, "the rows never dropped in the same cycle");
        $display("checks %0d, errors %0d, closes %0d, drops %0d (%0d cycles with drops from both rows), openings checked %0d",
                 checks, errors, closes, drop_packets, dual_drops, choice_checks);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
