// Segment buffers and packet output

module byte_buffer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        token_push,
    input  logic        token_has_first,
    input  logic [7:0]  token_first,
    input  logic        token_fill,
    input  logic [7:0]  token_count,
    input  logic        token_end,
    output logic        hold,
    input  logic        info_push,
    input  logic [3:0]  info_position,
    input  logic [5:0]  info_precinct,
    input  logic        info_frame,
    input  logic [3:0]  info_top,
    input  logic        stop_write,
    input  logic [9:0]  stop_value,
    output logic        info_full,
    output logic        packet_valid,
    input  logic        packet_ready,
    output logic [31:0] packet_data,
    output logic        packet_last
);

    // Two-entry token queue, expanded in place at its head
    logic       token_has_firsts [2];
    logic [7:0] token_firsts [2];
    logic       token_fills [2];
    logic [7:0] token_counts [2];
    logic       token_lasts [2];
    logic       head_has_first;
    logic [7:0] head_first;
    logic       head_fill;
    logic [7:0] head_count;
    logic       head_last;
    logic       token_head;
    logic       token_tail;
    logic [1:0] token_used;
    logic [1:0] token_used_next;
    logic       token_pop;
    logic       first_taken;
    logic       first_pending;

    // Block headers in coding order, kept until the block's last packet has gone
    logic [3:0] info_positions [2];
    logic [5:0] info_precincts [2];
    logic       info_frames [2];
    logic [3:0] info_tops [2];
    logic [9:0] info_stops [2];
    logic       info_head;
    logic       info_tail;
    logic [1:0] info_used;
    logic       info_pop;
    logic       fill_info;

    // Expansion of the head token
    logic       wants_byte;
    logic       wants_close;
    logic [7:0] next_byte;

    // Segments: words enter at word 7 and leave from word 0
    logic [31:0] segment_data [2][8];
    logic [1:0]  segment_ready;
    logic [2:0]  segment_align [2];
    logic [1:0]  segment_last;
    logic [5:0]  segment_length [2];
    logic [1:0]  segment_info;
    logic [1:0]  segment_shift;
    logic        fill_segment;
    logic [5:0]  fill_length;
    logic [3:0]  fill_words;
    logic        segment_open;
    logic        write_byte;
    logic        close_full;
    logic        close_last;

    // Sending
    logic        send_segment;
    logic [3:0]  send_word;
    logic [3:0]  send_words;
    logic        send_valid;
    logic        send_take;
    logic        send_final;
    logic        send_entry;
    logic [31:0] send_header;

    // Queue tokens; the coder holds while the queue is full
    assign token_used_next = token_used + {1'b0, token_push} - {1'b0, token_pop};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token_head <= 1'b0;
            token_tail <= 1'b0;
            token_used <= 2'd0;
            hold <= 1'b0;
        end else begin
            if (token_push) begin
                token_tail <= ~token_tail;
            end
            if (token_pop) begin
                token_head <= ~token_head;
            end
            token_used <= token_used_next;
            hold <= token_used_next == 2'd2;
        end
    end

    // Keep block headers; the stop point arrives when the block's coding ends
    assign info_full = info_used == 2'd2;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            info_head <= 1'b0;
            info_tail <= 1'b0;
            info_used <= 2'd0;
            for (int entry = 0; entry < 2; entry++) begin
                info_positions[entry] <= 4'd0;
                info_precincts[entry] <= 6'd0;
                info_frames[entry] <= 1'b0;
                info_tops[entry] <= 4'd0;
                info_stops[entry] <= 10'd0;
            end
        end else begin
            if (info_push) begin
                info_positions[info_tail] <= info_position;
                info_precincts[info_tail] <= info_precinct;
                info_frames[info_tail] <= info_frame;
                info_tops[info_tail] <= info_top;
                info_stops[info_tail] <= 10'd0;
                info_tail <= ~info_tail;
            end
            if (stop_write) begin
                info_stops[~info_tail] <= stop_value;
            end
            if (info_pop) begin
                info_head <= ~info_head;
            end
            info_used <= info_used + {1'b0, info_push} - {1'b0, info_pop};
        end
    end

    // Expand the head token into its bytes, one a cycle
    assign head_has_first = token_has_firsts[token_head];
    assign head_first = token_firsts[token_head];
    assign head_fill = token_fills[token_head];
    assign head_count = token_counts[token_head];
    assign head_last = token_lasts[token_head];
    assign first_pending = head_has_first & ~first_taken;
    assign wants_byte = (token_used != 2'd0) & (first_pending | (head_count != 8'd0));
    assign wants_close = (token_used != 2'd0) & ~first_pending & (head_count == 8'd0) & head_last;
    assign next_byte = first_pending ? head_first : {8{head_fill}};

    // Write into the open segment; a full one closes first and the byte waits a cycle
    assign segment_open = ~segment_ready[fill_segment];
    assign write_byte = wants_byte & segment_open & (fill_length != 6'd32);
    assign close_full = wants_byte & segment_open & (fill_length == 6'd32);
    assign close_last = wants_close & segment_open;

    // Retire the head once its last byte or its close is done
    always_comb begin
        token_pop = 1'b0;
        if (write_byte) begin
            token_pop = ~head_last & (first_pending ? (head_count == 8'd0) : (head_count == 8'd1));
        end else if (close_last) begin
            token_pop = 1'b1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_taken <= 1'b0;
            for (int entry = 0; entry < 2; entry++) begin
                token_has_firsts[entry] <= 1'b0;
                token_firsts[entry] <= 8'd0;
                token_fills[entry] <= 1'b0;
                token_counts[entry] <= 8'd0;
                token_lasts[entry] <= 1'b0;
            end
        end else begin
            if (token_pop) begin
                first_taken <= 1'b0;
            end else if (write_byte && first_pending) begin
                first_taken <= 1'b1;
            end
            if (write_byte && !first_pending) begin
                token_counts[token_head] <= head_count - 8'd1;
            end
            if (token_push) begin
                token_has_firsts[token_tail] <= token_has_first;
                token_firsts[token_tail] <= token_first;
                token_fills[token_tail] <= token_fill;
                token_counts[token_tail] <= token_count;
                token_lasts[token_tail] <= token_end;
            end
        end
    end

    // Fill segments in turn
    assign fill_words = 4'((fill_length + 6'd3) >> 2);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_segment <= 1'b0;
            fill_length <= 6'd0;
            fill_info <= 1'b0;
        end else begin
            if (close_full || close_last) begin
                fill_segment <= ~fill_segment;
                fill_length <= 6'd0;
            end else if (write_byte) begin
                fill_length <= fill_length + 6'd1;
            end
            if (close_last) begin
                fill_info <= ~fill_info;
            end
        end
    end

    // Shift a segment as a word starts, as a sent word leaves, or to bring a short segment down to word 0
    always_comb begin
        for (int segment = 0; segment < 2; segment++) begin
            segment_shift[segment] = (write_byte && fill_length[1:0] == 2'd0 && fill_segment == 1'(segment))
                                   || (segment_align[segment] != 3'd0)
                                   || (send_take && send_segment == 1'(segment) && send_word != 4'd0);
        end
    end

    // Write bytes into word 7, the first byte in bits 31:24, clearing the rest of a word as it starts
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int segment = 0; segment < 2; segment++) begin
                for (int word = 0; word < 8; word++) begin
                    segment_data[segment][word] <= 32'd0;
                end
            end
        end else begin
            for (int segment = 0; segment < 2; segment++) begin
                if (segment_shift[segment]) begin
                    for (int word = 0; word < 7; word++) begin
                        segment_data[segment][word] <= segment_data[segment][word + 1];
                    end
                    segment_data[segment][7] <= {next_byte, 24'd0};
                end else if (write_byte && fill_segment == 1'(segment)) begin
                    for (int lane = 1; lane < 4; lane++) begin
                        if (fill_length[1:0] == 2'(lane)) begin
                            segment_data[segment][7][31 - 8 * lane -: 8] <= next_byte;
                        end
                    end
                end
            end
        end
    end

    // Close a segment with its length; a short one needs 8 - words shifts before it is sent
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            segment_align[0] <= 3'd0;
            segment_align[1] <= 3'd0;
            segment_last <= 2'b00;
            segment_length[0] <= 6'd0;
            segment_length[1] <= 6'd0;
            segment_info <= 2'b00;
        end else begin
            for (int segment = 0; segment < 2; segment++) begin
                if ((close_full || close_last) && fill_segment == 1'(segment)) begin
                    segment_align[segment] <= (fill_words == 4'd0) ? 3'd0 : 3'(4'd8 - fill_words);
                    segment_last[segment] <= close_last;
                    segment_length[segment] <= fill_length;
                    segment_info[segment] <= fill_info;
                end else if (segment_align[segment] != 3'd0) begin
                    segment_align[segment] <= segment_align[segment] - 3'd1;
                end
            end
        end
    end

    // Offer the header, built from the block queue, and then the payload from word 0
    assign send_entry = segment_info[send_segment];
    assign send_header = {info_positions[send_entry], info_frames[send_entry], info_precincts[send_entry],
                          segment_last[send_segment], segment_length[send_segment], info_tops[send_entry],
                          segment_last[send_segment] ? info_stops[send_entry] : 10'd0};
    assign send_words = 4'((segment_length[send_segment] + 6'd3) >> 2);
    assign send_valid = segment_ready[send_segment] & (segment_align[send_segment] == 3'd0);
    assign send_take = send_valid & packet_ready;
    assign send_final = send_word == send_words;
    assign info_pop = send_take & send_final & segment_last[send_segment];

    assign packet_valid = send_valid;
    assign packet_data = (send_word == 4'd0) ? send_header : segment_data[send_segment][0];
    assign packet_last = send_final;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            segment_ready <= 2'b00;
            send_segment <= 1'b0;
            send_word <= 4'd0;
        end else begin
            if (close_full || close_last) begin
                segment_ready[fill_segment] <= 1'b1;
            end
            if (send_take) begin
                if (send_final) begin
                    segment_ready[send_segment] <= 1'b0;
                    send_segment <= ~send_segment;
                    send_word <= 4'd0;
                end else begin
                    send_word <= send_word + 4'd1;
                end
            end
        end
    end

endmodule
