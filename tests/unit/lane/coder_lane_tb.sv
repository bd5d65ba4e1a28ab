// Coder lane testbench

`timescale 1ns/1ps

module coder_lane_tb;

    localparam int RECORD_WORDS = 256;
    localparam int MAX_BLOCKS = 512;
    localparam int COEFFICIENT_BASE = 10;
    localparam int CONTEXT_IN_BASE = 74;
    localparam int CONTEXT_OUT_BASE = 82;
    localparam int PACKET_BASE = 90;
    localparam int GROUP_TIMEOUT = 60000;

    // Clock and reset
    logic clock = 1'b0;
    logic reset_n = 1'b0;
    longint cycle = 0;

    always #3.75 clock = ~clock;

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    // Lane ports
    logic        shift = 1'b0;
    logic [10:0] budget = 11'd1024;
    logic [7:0]  cap = 8'd144;
    logic        lane_write_enable = 1'b0;
    logic [7:0]  lane_write_address = 8'd0;
    logic [31:0] lane_write_data = 32'd0;
    logic        lane_close_valid = 1'b0;
    logic [1:0]  close_slot = 2'd0;
    logic [3:0]  close_position = 4'd0;
    logic [5:0]  close_precinct = 6'd0;
    logic        close_frame = 1'b0;
    logic        close_first = 1'b0;
    logic [3:0]  close_top = 4'd0;
    logic [5:0]  close_sequence = 6'd0;
    logic        lane_slot_free;
    logic [1:0]  lane_free_slot;
    logic        context_request;
    logic        context_save;
    logic [3:0]  context_position;
    logic [5:0]  context_sequence;
    logic        context_grant = 1'b0;
    logic [2:0]  context_word = 3'd0;
    logic        context_read_valid = 1'b0;
    logic [31:0] context_read_data = 32'd0;
    logic [31:0] context_write_data;
    logic [95:0] saved_count = 96'd0;
    logic        packet_valid;
    logic        packet_ready = 1'b0;
    logic [31:0] packet_data;
    logic        packet_last;

    coder_lane dut (
        .clock              (clock),
        .buffer_clock       (clock),
        .reset_n            (reset_n),
        .shift              (shift),
        .budget             (budget),
        .cap                (cap),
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
        .context_request    (context_request),
        .context_save       (context_save),
        .context_position   (context_position),
        .context_sequence   (context_sequence),
        .context_grant      (context_grant),
        .context_word       (context_word),
        .context_read_valid (context_read_valid),
        .context_read_data  (context_read_data),
        .context_write_data (context_write_data),
        .saved_count        (saved_count),
        .packet_valid       (packet_valid),
        .packet_ready       (packet_ready),
        .packet_data        (packet_data),
        .packet_last        (packet_last)
    );

    // Vectors
    logic [31:0] vectors [1 + MAX_BLOCKS * RECORD_WORDS];
    int          block_count;
    int          errors = 0;

    function automatic logic [31:0] field(int block, int offset);
        return vectors[1 + block * RECORD_WORDS + offset];
    endfunction

    function automatic logic [31:0] bits(logic [31:0] word, int high, int low);
        return (word >> low) & ((32'd1 << (high - low + 1)) - 32'd1);
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Group under test
    int group_first;
    int group_size;
    int group_ready_mode = 0;
    int group_grant_delay = 0;
    int group_saves = 0;
    int free_rank = 0;
    longint free_cycle [4];
    logic [3:0] slot_busy = 4'd0;

    // Expected packet words in coding order
    logic [31:0] expected_words [$];
    logic        expected_last [$];
    longint      words_checked = 0;

    task automatic expect_packets(int block);
        int words;
        int position;
        int length;
        words = int'(field(block, 3));
        position = 0;
        while (position < words) begin
            length = int'(field(block, PACKET_BASE + position)) >> 14 & 63;
            for (int word = 0; word <= (length + 3) / 4; word++) begin
                expected_words.push_back(field(block, PACKET_BASE + position + word));
                expected_last.push_back(word == (length + 3) / 4);
            end
            position += 1 + (length + 3) / 4;
        end
    endtask

    // Context store: memory by sequence parity and position, saves counted by position, one burst at a time
    logic [31:0] context_memory [2][16][8];
    typedef enum int {STORE_IDLE, STORE_DELAY, STORE_BURST} store_state_t;
    store_state_t store_state = STORE_IDLE;
    int          store_countdown;
    int          store_time;
    int          store_offset;
    logic        store_save;
    logic [3:0]  store_position;
    logic [5:0]  store_sequence;
    logic [31:0] store_words [8];
    longint      loads = 0;
    longint      saves = 0;

    function automatic int find_block(logic [3:0] position, logic [5:0] sequence_number);
        for (int block = group_first; block < group_first + group_size; block++) begin
            if (bits(field(block, 0), 5, 2) == position && bits(field(block, 0), 23, 18) == sequence_number) begin
                return block;
            end
        end
        return -1;
    endfunction

    task automatic finish_save();
        int block;
        block = find_block(store_position, store_sequence);
        if (block < 0) begin
            fail($sformatf("save of an unknown block, position %0d sequence %0d", store_position, store_sequence));
        end else begin
            if (saved_count[6 * store_position +: 6] != store_sequence) begin
                fail($sformatf("block %0d saved out of order", block));
            end
            for (int word = 0; word < 8; word++) begin
                if (store_words[word] !== field(block, CONTEXT_OUT_BASE + word)) begin
                    fail($sformatf("block %0d saved context word %0d %08h, expected %08h", block, word,
                                   store_words[word], field(block, CONTEXT_OUT_BASE + word)));
                end
            end
        end
        for (int word = 0; word < 8; word++) begin
            context_memory[store_sequence[0]][store_position][word] = store_words[word];
        end
        saved_count[6 * store_position +: 6] = store_sequence + 6'd1;
        saves++;
        group_saves++;
    endtask

    always @(negedge clock) begin
        context_grant <= 1'b0;
        context_read_valid <= 1'b0;
        case (store_state)
            STORE_IDLE: begin
                if (reset_n && context_request) begin
                    // Grant two cycles after the request, as a registered arbiter does, or later at random
                    store_countdown = group_grant_delay == 0 ? 2 : 1 + $urandom_range(group_grant_delay);
                    store_state = STORE_DELAY;
                end
            end
            STORE_DELAY: begin
                store_countdown--;
                if (store_countdown == 0) begin
                    if (!context_request) begin
                        fail("context request dropped before its grant");
                    end
                    context_grant <= 1'b1;
                    store_save = context_save;
                    store_position = context_position;
                    store_sequence = context_sequence;
                    // Save words go in the grant cycle and after, loaded words come two cycles after it
                    store_offset = group_grant_delay == 0 ? (context_save ? 0 : 1) : $urandom_range(1);
                    store_time = 0;
                    store_state = STORE_BURST;
                    if (!store_save) begin
                        loads++;
                        if (saved_count[6 * store_position +: 6] != store_sequence) begin
                            fail($sformatf("load of position %0d sequence %0d before its predecessor saved",
                                           store_position, store_sequence));
                        end
                        if (find_block(store_position, store_sequence) >= 0
                            && bits(field(find_block(store_position, store_sequence), 0), 13, 13)) begin
                            fail($sformatf("load for a first block at position %0d", store_position));
                        end
                    end
                    if (store_save && store_offset == 0) begin
                        context_word <= 3'd0;
                    end
                end
            end
            STORE_BURST: begin
                store_time++;
                if (store_save) begin
                    // Take the word driven in the cycle before, then drive the next
                    if (store_time - 1 >= store_offset && store_time - 1 < store_offset + 8) begin
                        store_words[store_time - 1 - store_offset] = context_write_data;
                    end
                    if (store_time >= store_offset && store_time < store_offset + 8) begin
                        context_word <= 3'(store_time - store_offset);
                    end
                    if (store_time == store_offset + 8) begin
                        finish_save();
                        store_state = STORE_IDLE;
                    end
                end else begin
                    if (store_time >= store_offset + 1 && store_time < store_offset + 9) begin
                        context_read_valid <= 1'b1;
                        context_word <= 3'(store_time - store_offset - 1);
                        context_read_data <= context_memory[store_sequence[0] ^ 1'b1][store_position][store_time - store_offset - 1];
                    end
                    if (store_time == store_offset + 9) begin
                        store_state = STORE_IDLE;
                    end
                end
            end
            default: begin
                store_state = STORE_IDLE;
            end
        endcase
    end

    // Packet stream: ready by mode, check each word taken
    int ready_run = 0;
    logic ready_level = 1'b1;

    always @(negedge clock) begin
        logic ready;
        case (group_ready_mode)
            1: ready = $urandom_range(1) == 1;
            2: begin
                if (ready_run == 0) begin
                    ready_level = ~ready_level;
                    ready_run = ready_level ? $urandom_range(10, 100) : $urandom_range(200, 1500);
                end
                ready_run--;
                ready = ready_level;
            end
            default: ready = 1'b1;
        endcase
        packet_ready <= ready;
        if (packet_valid && ready) begin
            if (expected_words.size() == 0) begin
                fail($sformatf("unexpected packet word %08h", packet_data));
            end else begin
                if (packet_data !== expected_words[0] || packet_last !== expected_last[0]) begin
                    fail($sformatf("packet word %0d is %08h last %0d, expected %08h last %0d", words_checked,
                                   packet_data, packet_last, expected_words[0], expected_last[0]));
                end
                void'(expected_words.pop_front());
                void'(expected_last.pop_front());
            end
            words_checked++;
        end
    end

    // Slot frees come in closing order
    int expected_free_slot [$];

    always @(negedge clock) begin
        if (lane_slot_free) begin
            if (expected_free_slot.size() == 0) begin
                fail($sformatf("slot %0d freed while none was closed", lane_free_slot));
            end else begin
                if (lane_free_slot != 2'(expected_free_slot[0])) begin
                    fail($sformatf("slot %0d freed, expected slot %0d", lane_free_slot, expected_free_slot[0]));
                end
                void'(expected_free_slot.pop_front());
            end
            slot_busy[lane_free_slot] = 1'b0;
            if (free_rank < 4) begin
                free_cycle[free_rank] = cycle;
            end
            free_rank++;
        end
    end

    // Coverage counts
    longint bypass_cycles = 0;
    longint hold_cycles = 0;
    longint hold_ready_cycles = 0;
    longint refused_cycles = 0;
    longint bins_coded = 0;

    always @(negedge clock) begin
        if (dut.u_coder.bypass) begin
            bypass_cycles++;
        end
        if (dut.u_coder.code_bin) begin
            bins_coded++;
        end
        if (packet_valid && !packet_ready) begin
            refused_cycles++;
        end
        if (dut.hold) begin
            hold_cycles++;
            if (packet_ready) begin
                hold_ready_cycles++;
            end
        end
    end

    // Write a block into its slot, with idle cycles at random
    task automatic write_block(int block);
        int slot;
        slot = int'(bits(field(block, 0), 1, 0));
        if (slot_busy[slot]) begin
            fail($sformatf("slot %0d written while in use", slot));
        end
        slot_busy[slot] = 1'b1;
        for (int word = 0; word < 64; word++) begin
            @(negedge clock);
            lane_write_enable <= 1'b1;
            lane_write_address <= {2'(slot), 6'(word)};
            lane_write_data <= field(block, COEFFICIENT_BASE + word);
            if ($urandom_range(7) == 0) begin
                @(negedge clock);
                lane_write_enable <= 1'b0;
            end
        end
        @(negedge clock);
        lane_write_enable <= 1'b0;
    endtask

    task automatic close_block(int block);
        logic [31:0] descriptor;
        descriptor = field(block, 0);
        expect_packets(block);
        expected_free_slot.push_back(int'(descriptor[1:0]));
        @(negedge clock);
        lane_close_valid <= 1'b1;
        close_slot <= descriptor[1:0];
        close_position <= descriptor[5:2];
        close_precinct <= descriptor[11:6];
        close_frame <= descriptor[12];
        close_first <= descriptor[13];
        close_top <= descriptor[17:14];
        close_sequence <= descriptor[23:18];
        @(negedge clock);
        lane_close_valid <= 1'b0;
    endtask

    // Count a late predecessor's save when its time comes
    logic        release_pending [16];
    longint      release_cycle [16];
    logic [5:0]  release_count [16];

    initial begin
        for (int position = 0; position < 16; position++) begin
            release_pending[position] = 1'b0;
        end
    end

    always @(negedge clock) begin
        for (int position = 0; position < 16; position++) begin
            if (release_pending[position] && cycle >= release_cycle[position]) begin
                saved_count[6 * position +: 6] = release_count[position];
                release_pending[position] = 1'b0;
            end
        end
    end

    // Put the predecessor's contexts in the store and count its save, now or later
    task automatic preset(int block, int delay);
        logic [3:0] position;
        logic [5:0] sequence_number;
        position = bits(field(block, 0), 5, 2);
        sequence_number = bits(field(block, 0), 23, 18);
        if (!bits(field(block, 0), 13, 13)) begin
            for (int word = 0; word < 8; word++) begin
                context_memory[sequence_number[0] ^ 1'b1][position][word] = field(block, CONTEXT_IN_BASE + word);
            end
        end
        if (delay == 0) begin
            saved_count[6 * position +: 6] = sequence_number;
        end else begin
            saved_count[6 * position +: 6] = sequence_number - 6'd1;
            release_pending[position] = 1'b1;
            release_cycle[position] = cycle + longint'(delay);
            release_count[position] = sequence_number;
        end
    endtask


    // Run one group of up to four blocks
    longint worst_interval = 0;
    longint best_interval = 0;
    int     measured = 0;

    task automatic run_group(int first);
        logic [31:0] options;
        logic [31:0] timing;
        int     write_mode;
        longint started;
        int     slots_needed;
        group_first = first;
        options = field(first, 4);
        timing = field(first, 5);
        group_size = int'(options[22:20]);
        write_mode = int'(options[26]);
        slots_needed = 0;
        for (int block = first; block < first + group_size; block++) begin
            slots_needed |= 1 << bits(field(block, 0), 1, 0);
        end

        // Wait for the slots and the stream of the group before
        while ((slot_busy & 4'(slots_needed)) != 0 || expected_words.size() != 0 || store_state != STORE_IDLE) begin
            @(negedge clock);
        end
        @(negedge clock);
        budget <= bits(field(first, 1), 10, 0);
        cap <= bits(field(first, 1), 23, 16);
        group_ready_mode = int'(options[25:24]);
        group_grant_delay = int'(timing[7:0]);
        group_saves = 0;
        free_rank = 0;
        for (int block = first; block < first + group_size; block++) begin
            if (bits(field(block, 5), 24, 24)) begin
                preset(block, int'(timing[23:8]));
            end
        end

        $display("group %0d: %0d blocks, budget %0d, cap %0d, ready mode %0d, write mode %0d", options[15:0],
                 group_size, bits(field(first, 1), 10, 0), bits(field(first, 1), 23, 16), group_ready_mode, write_mode);
        started = cycle;
        if (write_mode == 0) begin
            for (int block = first; block < first + group_size; block++) begin
                write_block(block);
            end
            for (int block = first; block < first + group_size; block++) begin
                repeat ($urandom_range(2)) @(negedge clock);
                close_block(block);
            end
        end else begin
            for (int block = first; block < first + group_size; block++) begin
                write_block(block);
                close_block(block);
            end
        end

        // Reset the lane partway and drop what the group still owed
        if (field(first, 7) != 0) begin
            while (cycle - started < longint'(field(first, 7))) begin
                @(negedge clock);
            end
            $display("  reset %0d cycles into the group, %0d words and %0d saves outstanding", cycle - started,
                     expected_words.size(), group_size - group_saves);
            reset_n = 1'b0;
            repeat (3) @(negedge clock);
            expected_words.delete();
            expected_last.delete();
            expected_free_slot.delete();
            slot_busy = 4'd0;
            store_state = STORE_IDLE;
            reset_n = 1'b1;
            @(negedge clock);
            if (packet_valid || context_request || lane_slot_free) begin
                fail("lane outputs active after reset");
            end
            return;
        end

        // Wait for every packet word and every save
        while (expected_words.size() != 0 || group_saves != group_size || free_rank != group_size) begin
            @(negedge clock);
            if (cycle - started > GROUP_TIMEOUT) begin
                fail($sformatf("group %0d timed out with %0d words and %0d saves outstanding", options[15:0],
                               expected_words.size(), group_size - group_saves));
                $display("FAIL coder lane unit bench");
                $finish;
            end
        end

        // Report the lane's cycles per block where blocks ran back to back
        if (options[27]) begin
            for (int rank = 1; rank < group_size; rank++) begin
                longint interval;
                interval = free_cycle[rank] - free_cycle[rank - 1];
                $display("  block %0d: %0d bins in %0d cycles, overhead %0d cycles", rank, field(first + rank, 6),
                         interval, interval - longint'(field(first + rank, 6)));
                if (interval > worst_interval) begin
                    worst_interval = interval;
                end
                if (best_interval == 0 || interval < best_interval) begin
                    best_interval = interval;
                end
                measured++;
                if (interval > 1064) begin
                    fail($sformatf("block took %0d cycles, more than 1064", interval));
                end
            end
        end
    endtask

    initial begin
        string path;
        int first;
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "vectors.hex";
        end
        $readmemh(path, vectors);
        block_count = int'(vectors[0]);
        if (block_count == 0 || block_count > MAX_BLOCKS) begin
            $display("FAIL cannot read %0d blocks from %s", block_count, path);
            $finish;
        end
        $display("coder lane bench: %0d blocks from %s", block_count, path);

        // Reset
        repeat (5) @(negedge clock);
        reset_n = 1'b1;
        repeat (3) @(negedge clock);

        first = 0;
        while (first < block_count) begin
            run_group(first);
            first += group_size;
        end

        // Nothing may follow the last packet
        repeat (200) @(negedge clock);
        if (expected_words.size() != 0 || dut.packet_valid) begin
            fail("packet stream not empty at the end");
        end

        $display("coder lane bench: %0d packet words, %0d loads, %0d saves, %0d bins coded", words_checked, loads,
                 saves, bins_coded);
        $display("coder lane bench: %0d bypassed state reads, %0d cycles with a packet word refused",
                 bypass_cycles, refused_cycles);
        $display("coder lane bench: %0d hold cycles, %0d of them with packet_ready high", hold_cycles, hold_ready_cycles);
        $display("coder lane bench: back-to-back blocks at the budget took %0d to %0d cycles over %0d blocks",
                 best_interval, worst_interval, measured);
        if (bypass_cycles == 0) begin
            fail("no bypassed state read");
        end
        if (hold_cycles == 0) begin
            fail("the lane never held for full segment buffers");
        end
        if (errors == 0) begin
            $display("PASS coder lane unit bench");
        end else begin
            $display("FAIL coder lane unit bench, %0d errors", errors);
        end
        $finish;
    end

endmodule
