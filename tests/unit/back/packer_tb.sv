// Packer unit testbench

`timescale 1ns/1ps

module packer_tb;

    parameter int LANES = 6;
    localparam int STREAMS = LANES + 1;
    localparam real HALF_PERIOD = 3.75;

    logic clock = 1'b0;
    logic reset_n = 1'b0;

    logic [STREAMS-1:0]    packet_valid = '0;
    logic [STREAMS-1:0]    packet_ready;
    logic [32*STREAMS-1:0] packet_data = '0;
    logic [STREAMS-1:0]    packet_last = '0;
    logic                  out_phase = 1'b0;
    logic [15:0]           out_data;
    logic                  out_valid;
    logic                  out_sop;
    logic                  sent_packet;
    logic                  sent_frame;

    packer #(
        .LANES (LANES)
    ) dut (
        .clock        (clock),
        .reset_n      (reset_n),
        .shift        (1'b0),
        .packet_valid (packet_valid),
        .packet_ready (packet_ready),
        .packet_data  (packet_data),
        .packet_last  (packet_last),
        .out_phase    (out_phase),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_sop      (out_sop),
        .sent_packet  (sent_packet),
        .sent_frame   (sent_frame)
    );

    always #(HALF_PERIOD) clock = ~clock;

    // Divide the clock as the core does: out_clk falls at the edges that end an out_phase cycle
    // The divider runs on through a pipeline reset, as out_clk does in the chip.
    always @(posedge clock) begin
        out_phase <= ~out_phase;
    end

    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    // packets offered by each stream, and those accepted in order
    logic [31:0] offered [STREAMS][8192];
    int          offered_head [STREAMS];
    int          offered_tail [STREAMS];
    int          offered_packets [STREAMS];
    logic [31:0] accepted [$];
    longint      accepted_last_time [$];
    int          accepted_packets = 0;
    int          current_stream = -1;
    real         valid_rate = 1.0;
    int          stall_every = 0;
    int          lengths_seen [33];

    // output decoder
    logic [15:0] received [$];
    int          received_packets = 0;
    int          packet_halves_left = 0;
    longint      sop_time;
    int          ready_low_cycles = 0;
    int          most_used = 0;

    // whole-packet reports
    int          sent_pulses = 0;
    int          empty_pulses = 0;
    int          frame_ones = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors < 20) begin
                $display("  ERROR at cycle %0d: %s", cycle, message);
            end
        end
    endtask

    // Queue one packet of a stream: the header, then the payload bytes four to a word
    task automatic offer(input int stream, input int length);
        logic [31:0] header;
        logic [7:0]  bytes [];
        header = {4'(stream), 1'($urandom_range(0, 1)), 6'($urandom_range(0, 63)), 1'b1, 6'(length), 4'($urandom_range(0, 15)),
                  10'(offered_packets[stream] % 1024)};
        offered_packets[stream]++;
        offered[stream][offered_tail[stream]] = header;
        offered_tail[stream]++;
        bytes = new[(length + 3) / 4 * 4];
        foreach (bytes[i]) begin
            bytes[i] = (i < length) ? 8'($urandom) : 8'h00;
        end
        for (int w = 0; w < (length + 3) / 4; w++) begin
            offered[stream][offered_tail[stream]] = {bytes[4*w], bytes[4*w+1], bytes[4*w+2], bytes[4*w+3]};
            offered_tail[stream]++;
        end
    endtask

    function automatic int words_left_in_packet(int stream);
        logic [31:0] header;
        header = offered[stream][offered_head[stream]];
        return (int'(header[19:14]) + 3) / 4;
    endfunction

    // Drive the streams: a word stays offered until it is taken
    int  position_in_packet [STREAMS];
    int  packet_words [STREAMS];
    always @(negedge clock) begin
        if (reset_n) begin
            cycle++;
        end
    end

    always @(negedge clock) begin
        if (reset_n) begin
            for (int stream = 0; stream < STREAMS; stream++) begin
                if (!packet_valid[stream] && offered_head[stream] != offered_tail[stream]) begin
                    bit stall;
                    stall = (stall_every != 0) && position_in_packet[stream] == 1 && ($urandom_range(0, stall_every - 1) == 0);
                    if (!stall && $urandom_range(0, 999) < int'(valid_rate * 1000.0)) begin
                        if (position_in_packet[stream] == 0) begin
                            packet_words[stream] = 1 + words_left_in_packet(stream);
                        end
                        packet_valid[stream] <= 1'b1;
                        packet_data[32*stream +: 32] <= offered[stream][offered_head[stream]];
                        packet_last[stream] <= position_in_packet[stream] == packet_words[stream] - 1;
                    end else if (stall) begin
                        repeat (300) @(negedge clock);
                    end
                end
            end
        end
    end

    // Take words at the clock edge, as the packer does
    always @(posedge clock) begin
        if (reset_n) begin
            check($countones(packet_ready) <= 1, "ready to more than one stream");
            most_used = (int'(dut.fifo_used) > most_used) ? int'(dut.fifo_used) : most_used;
            check(dut.fifo_used <= 9'd256, "FIFO over its 256 words");
            if (dut.stream_active && !packet_ready[dut.stream_owner]) begin
                ready_low_cycles++;
            end

            // Check the round-robin choice of the next stream
            if (!dut.stream_active && packet_valid != '0) begin
                int expected;
                expected = -1;
                for (int offset = STREAMS; offset >= 1; offset--) begin
                    int candidate;
                    candidate = (int'(dut.last_owner) + offset) % STREAMS;
                    if (packet_valid[candidate]) begin
                        expected = candidate;
                    end
                end
                check(int'(dut.winner) == expected, $sformatf("stream %0d chosen, round robin gives %0d", dut.winner, expected));
            end

            for (int stream = 0; stream < STREAMS; stream++) begin
                if (packet_valid[stream] && packet_ready[stream]) begin
                    if (current_stream == -1) begin
                        current_stream = stream;
                    end
                    check(stream == current_stream, $sformatf("word of stream %0d inside a packet of stream %0d", stream, current_stream));
                    accepted.push_back(packet_data[32*stream +: 32]);
                    offered_head[stream]++;
                    packet_valid[stream] <= 1'b0;
                    position_in_packet[stream]++;
                    if (packet_last[stream]) begin
                        accepted_last_time.push_back(cycle);
                        accepted_packets++;
                        position_in_packet[stream] = 0;
                        current_stream = -1;
                    end
                end
            end
        end
    end

    // Decode the output port and compare with the accepted packets in order
    logic [15:0] last_data;
    logic        last_valid;
    logic        last_sop;
    logic        phase_before;
    always @(negedge clock) begin
        if (reset_n) begin
            bit last_word;
            logic [31:0] last_header;
            last_word = 0;
            last_header = '0;

            // Outputs may change only at an edge that ends an out_phase cycle
            if (out_data != last_data || out_valid != last_valid || out_sop != last_sop) begin
                check(phase_before, "output changed at an edge where out_clk does not fall");
            end
            if (phase_before) begin
                if (packet_halves_left == 0) begin
                    if (out_valid) begin
                        check(out_sop, "word outside a packet without out_sop");
                    end
                end else begin
                    check(out_valid && !out_sop, "pause or new packet inside a packet");
                end
                if (out_valid) begin
                    received.push_back(out_data);
                    if (out_sop) begin
                        sop_time = cycle;
                        packet_halves_left = 2;
                    end
                    if (received.size() == 2) begin
                        logic [31:0] header;
                        header = {received[0], received[1]};
                        packet_halves_left += (int'(header[19:14]) + 1) / 2;
                        check(accepted.size() != 0 && header == accepted[0], $sformatf("header %h, expected %h", header,
                                                                                        accepted.size() != 0 ? accepted[0] : 0));
                        check(accepted_last_time.size() != 0 && accepted_last_time[0] < sop_time,
                              "packet started on the port before its last word was taken");
                        lengths_seen[header[19:14]]++;
                    end
                    packet_halves_left--;
                    if (packet_halves_left == 0) begin
                        last_word = 1;
                        last_header = {received[0], received[1]};
                        check_payload();
                    end
                end
            end

            // Report a packet once, in the cycle after its last word went on the port, with its frame bit
            check(sent_packet == last_word, $sformatf("sent_packet %0d %0s", sent_packet,
                                                      last_word ? "after a packet's last word" : "with no packet ending"));
            if (last_word) begin
                check(sent_frame == last_header[27], $sformatf("sent_frame %0d for header %h", sent_frame, last_header));
                sent_pulses++;
                empty_pulses += int'(last_header[19:14] == 6'd0);
                frame_ones += int'(last_header[27]);
            end
            last_data = out_data;
            last_valid = out_valid;
            last_sop = out_sop;
        end
        phase_before = out_phase;
    end

    task automatic check_payload();
        logic [31:0] header;
        int length;
        int words;
        header = {received[0], received[1]};
        length = int'(header[19:14]);
        words = (length + 3) / 4;
        void'(accepted.pop_front());
        void'(accepted_last_time.pop_front());
        for (int w = 0; w < words; w++) begin
            logic [31:0] word;
            logic [31:0] seen;
            word = accepted.pop_front();
            seen = {received[2 + 2*w], (2 + 2*w + 1 < received.size()) ? received[2 + 2*w + 1] : 16'h0000};
            check(seen == word, $sformatf("payload word %0d of a %0d-byte packet: %h, expected %h", w, length, seen, word));
        end
        if (length % 2 == 1) begin
            check(received[received.size() - 1][7:0] == 8'h00, "odd length not ended with a zero byte");
        end
        check(received.size() == 2 + (length + 1) / 2, $sformatf("%0d words for a %0d-byte packet", received.size(), length));
        received.delete();
        received_packets++;
    endtask

    task automatic wait_drained(input int extra = 50);
        int idle;
        idle = 0;
        while (idle < extra) begin
            @(negedge clock);
            if (received_packets == accepted_packets && accepted.size() == 0 && !out_valid) begin
                idle++;
            end else begin
                idle = 0;
            end
            for (int stream = 0; stream < STREAMS; stream++) begin
                if (offered_head[stream] != offered_tail[stream]) begin
                    idle = 0;
                end
            end
        end
    endtask

    // Reset the packer alone in mid-cycle, as the core pipeline reset does, and empty the bench's queues
    task automatic pipeline_reset(input int cycles);
        reset_n = 1'b0;
        #(0.5);
        check(!sent_packet && !out_valid && !out_sop && out_data == 16'd0,
              $sformatf("the reset left sent_packet %0d, out_valid %0d, out_sop %0d, out_data %h",
                        sent_packet, out_valid, out_sop, out_data));
        for (int stream = 0; stream < STREAMS; stream++) begin
            offered_head[stream] = offered_tail[stream];
            position_in_packet[stream] = 0;
        end
        packet_valid = '0;
        packet_last = '0;
        accepted.delete();
        accepted_last_time.delete();
        accepted_packets = received_packets;
        current_stream = -1;
        received.delete();
        packet_halves_left = 0;
        last_data = '0;
        last_valid = 1'b0;
        last_sop = 1'b0;
        repeat (cycles) @(negedge clock);
        check(!sent_packet && !out_valid, "sent_packet or out_valid during the reset");
        reset_n = 1'b1;
    endtask

    initial begin
        int received_before;
        int pulses_before;
        for (int stream = 0; stream < STREAMS; stream++) begin
            offered_packets[stream] = 0;
            offered_head[stream] = 0;
            offered_tail[stream] = 0;
            position_in_packet[stream] = 0;
            packet_words[stream] = 1;
        end
        foreach (lengths_seen[i]) begin
            lengths_seen[i] = 0;
        end
        last_data = '0;
        last_valid = 1'b0;
        last_sop = 1'b0;
        phase_before = 1'b0;

        repeat (5) @(negedge clock);
        reset_n = 1'b1;

        // Every length from one stream, then drop packets
        $display("test 1: lengths 0 to 32 from one stream, odd lengths and the pad half");
        for (int length = 0; length <= 32; length++) begin
            offer(length % LANES, length);
        end
        offer(LANES, 0);
        offer(LANES, 0);
        wait_drained();
        $display("  %0d packets out, %0d accepted", received_packets, accepted_packets);

        // Every stream at once, whole packets in round-robin order
        $display("test 2: all %0d streams at once, round robin and ordering", STREAMS);
        received_before = received_packets;
        valid_rate = 0.8;
        for (int packet = 0; packet < 20; packet++) begin
            for (int stream = 0; stream < STREAMS; stream++) begin
                offer(stream, (stream == LANES) ? 0 : $urandom_range(0, 32));
            end
        end
        wait_drained();
        check(received_packets - received_before == 20 * STREAMS, $sformatf("%0d packets out of %0d", received_packets - received_before, 20 * STREAMS));
        $display("  %0d packets out in acceptance order", received_packets - received_before);

        // Streams that stall inside a packet: the port waits for the whole packet
        $display("test 3: stalls inside packets, whole-packet commit");
        received_before = received_packets;
        stall_every = 3;
        valid_rate = 1.0;
        for (int packet = 0; packet < 6; packet++) begin
            for (int stream = 0; stream < LANES; stream++) begin
                offer(stream, $urandom_range(9, 32));
            end
        end
        wait_drained();
        stall_every = 0;
        check(received_packets - received_before == 6 * LANES, "packets after stalls");
        $display("  %0d packets, none started before its last word", received_packets - received_before);

        // Saturate the port: the FIFO fills and the packer holds the streams off
        $display("test 4: back-pressure with every stream saturated");
        received_before = received_packets;
        ready_low_cycles = 0;
        most_used = 0;
        for (int packet = 0; packet < 60; packet++) begin
            for (int stream = 0; stream < STREAMS; stream++) begin
                offer(stream, (stream == LANES) ? 0 : 32);
            end
        end
        wait_drained();
        check(received_packets - received_before == 60 * STREAMS, "packets under back-pressure");
        check(most_used == 256, $sformatf("FIFO reached %0d words", most_used));
        check(ready_low_cycles > 1000, $sformatf("ready held low for %0d cycles", ready_low_cycles));
        $display("  FIFO reached %0d words, ready low %0d cycles, %0d packets out", most_used, ready_low_cycles,
                 received_packets - received_before);

        // A pipeline reset clears the report of a packet whose last word the FPGA has not yet taken
        $display("test 5: pipeline resets in the cycle of a report and inside a packet");
        for (int packet = 0; packet < 4; packet++) begin
            offer(0, 32);
            offer(LANES, 0);
        end
        do begin
            @(negedge clock);
        end while (!sent_packet);
        #(0.5);
        pulses_before = sent_pulses;
        pipeline_reset(10);
        $display("  reset in the cycle of report %0d: report, port and FIFO cleared", pulses_before);

        // Cut a packet after its header left, with more packets waiting behind it
        for (int packet = 0; packet < 4; packet++) begin
            offer(1, 32);
        end
        do begin
            @(negedge clock);
        end while (!(out_valid && out_sop));
        repeat (6) @(negedge clock);
        #(0.5);
        check(packet_halves_left > 2, $sformatf("the packet had %0d halves left at the reset", packet_halves_left));
        pulses_before = sent_pulses;
        pipeline_reset(10);

        // After the resets only new packets come out, each with its own report
        received_before = received_packets;
        for (int packet = 0; packet < 6; packet++) begin
            offer(packet % STREAMS, (packet % 2 == 0) ? 0 : $urandom_range(1, 32));
        end
        wait_drained();
        check(received_packets - received_before == 6, $sformatf("%0d packets out after the resets", received_packets - received_before));
        check(sent_pulses - pulses_before == 6, $sformatf("%0d reports for 6 packets after the resets", sent_pulses - pulses_before));
        $display("  no report for the cut packet, %0d packets and reports after the resets", received_packets - received_before);

        for (int length = 0; length <= 32; length++) begin
            check(lengths_seen[length] > 0, $sformatf("length %0d never seen", length));
        end
        check(sent_pulses == received_packets, $sformatf("%0d reports for %0d packets", sent_pulses, received_packets));
        check(empty_pulses > 0 && frame_ones > 0 && frame_ones < sent_pulses,
              $sformatf("reports: %0d of zero-length packets, %0d with frame bit 1 of %0d", empty_pulses, frame_ones, sent_pulses));
        $display("reports %0d, of zero-length packets %0d, with frame bit 1 %0d", sent_pulses, empty_pulses, frame_ones);
        $display("checks %0d, errors %0d, packets %0d", checks, errors, received_packets);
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
        $display("  accepted %0d packets, received %0d, words waiting %0d, valid %b ready %b active %0d owner %0d used %0d commit %0d read %0d staged %0d halves %0d",
                 accepted_packets, received_packets, accepted.size(), packet_valid, packet_ready, dut.stream_active, dut.stream_owner,
                 dut.fifo_used, dut.commit_pointer, dut.read_pointer, dut.staged_count, dut.halves_left);
        $display("FAIL: time-out");
        $finish;
    end

endmodule
