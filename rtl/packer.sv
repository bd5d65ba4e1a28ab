// Packet merger and output port

module packer #(
    parameter int LANES = 6
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    shift,

    // packet streams, dispatch last
    input  logic [LANES:0]          packet_valid,
    output logic [LANES:0]          packet_ready,
    input  logic [32*(LANES+1)-1:0] packet_data,
    input  logic [LANES:0]          packet_last,

    // output port
    input  logic                    out_phase,
    output logic [15:0]             out_data,
    output logic                    out_valid,
    output logic                    out_sop,

    // whole packets at the port
    output logic                    sent_packet,
    output logic                    sent_frame
);

    localparam int STREAMS = LANES + 1;

    logic        stream_active;
    logic [2:0]  stream_owner;
    logic [2:0]  last_owner;
    logic        winner_found;
    logic [2:0]  winner;
    logic        fifo_full;
    logic        take;
    logic [31:0] take_data;
    logic        take_last;

    logic        store_valid;
    logic        store_last;
    logic [7:0]  store_address;
    logic [31:0] store_data;

    logic [8:0]  write_pointer;
    logic [8:0]  commit_pointer;
    logic [8:0]  read_pointer;
    logic [8:0]  fifo_used;

    logic        read_issue;
    logic        read_pending;
    logic [31:0] memory_read_data;

    logic [31:0] staged_word [2];
    logic [1:0]  staged_count;
    logic        staged_head;
    logic        staged_push;
    logic        staged_pop;
    logic [31:0] head_word;

    logic [4:0]  halves_left;
    logic        low_half_next;
    logic        packet_frame;
    logic [5:0]  header_length;
    logic [4:0]  payload_halves;

    // Pick the next stream after the last one served
    always_comb begin
        winner_found = 1'b0;
        winner = '0;
        for (int offset = STREAMS; offset >= 1; offset--) begin
            logic [2:0] candidate;
            candidate = 3'((int'(last_owner) + offset) % STREAMS);
            if (packet_valid[candidate]) begin
                winner_found = 1'b1;
                winner = candidate;
            end
        end
    end

    // Count words written but not yet read out
    assign fifo_used = write_pointer - read_pointer;
    assign fifo_full = fifo_used == 9'd256;

    always_comb begin
        packet_ready = '0;
        if (stream_active && !fifo_full) begin
            packet_ready[stream_owner] = 1'b1;
        end
    end

    assign take = stream_active && !fifo_full && packet_valid[stream_owner];
    assign take_data = packet_data[32*stream_owner +: 32];
    assign take_last = packet_last[stream_owner];

    // Hold one stream until its last word
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stream_active <= 1'b0;
            stream_owner <= '0;
            last_owner <= 3'(LANES);
        end else if (!stream_active) begin
            if (winner_found) begin
                stream_active <= 1'b1;
                stream_owner <= winner;
                last_owner <= winner;
            end
        end else if (take && take_last) begin
            stream_active <= 1'b0;
        end
    end

    // Stage the accepted word for the macro
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            store_valid <= 1'b0;
            store_last <= 1'b0;
            store_address <= '0;
            store_data <= '0;
            write_pointer <= '0;
        end else begin
            store_valid <= take;
            store_last <= take && take_last;
            if (take) begin
                store_address <= write_pointer[7:0];
                store_data <= take_data;
                write_pointer <= write_pointer + 9'd1;
            end
        end
    end

    // Commit a packet once its last word is in the macro
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            commit_pointer <= '0;
        end else if (store_valid && store_last) begin
            commit_pointer <= {write_pointer[8:0] - 9'(take)};
        end
    end

    // Read ahead while committed words wait and staging has room
    assign read_issue = (read_pointer != commit_pointer) && (2'(staged_count) + 2'(read_pending) < 2'd2);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= '0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    sram_2p_256x32 u_fifo (
        .write_clock   (clock),
        .write_enable  (store_valid),
        .write_address (store_address),
        .write_data    (store_data),
        .read_clock    (clock),
        .read_enable   (read_issue),
        .read_address  (read_pointer[7:0]),
        .read_data     (memory_read_data),
        .shift         (shift)
    );

    // Keep two read words in a small queue
    assign staged_push = read_pending;
    assign head_word = staged_word[staged_head];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            staged_word[0] <= '0;
            staged_word[1] <= '0;
            staged_count <= '0;
            staged_head <= 1'b0;
        end else begin
            if (staged_push) begin
                staged_word[staged_head ^ staged_count[0]] <= memory_read_data;
            end
            if (staged_pop) begin
                staged_head <= ~staged_head;
            end
            staged_count <= staged_count + 2'(staged_push) - 2'(staged_pop);
        end
    end

    // Send a header high half first, then the payload, skipping a pad half
    assign header_length = head_word[19:14];
    assign payload_halves = 5'(header_length[5:1]) + 5'(header_length[0]);

    always_comb begin
        staged_pop = 1'b0;
        if (out_phase && halves_left != 5'd0) begin
            staged_pop = low_half_next || (halves_left == 5'd1);
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_data <= '0;
            out_valid <= 1'b0;
            out_sop <= 1'b0;
            halves_left <= '0;
            low_half_next <= 1'b0;
            packet_frame <= 1'b0;
        end else if (out_phase) begin
            if (halves_left == 5'd0) begin
                out_sop <= staged_count != 2'd0;
                out_valid <= staged_count != 2'd0;
                if (staged_count != 2'd0) begin
                    out_data <= head_word[31:16];
                    halves_left <= payload_halves + 5'd1;
                    low_half_next <= 1'b1;
                    packet_frame <= head_word[27];
                end else begin
                    out_data <= '0;
                end
            end else begin
                out_sop <= 1'b0;
                out_valid <= 1'b1;
                out_data <= low_half_next ? head_word[15:0] : head_word[31:16];
                halves_left <= halves_left - 5'd1;
                low_half_next <= ~low_half_next;
            end
        end
    end

    // Report each packet whose last word is on the port
    // A pipeline reset clears the report with the word, so a packet counts as
    // sent only if the FPGA has captured its last word.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sent_packet <= 1'b0;
        end else begin
            sent_packet <= out_phase && halves_left == 5'd1;
        end
    end

    assign sent_frame = packet_frame;

endmodule
