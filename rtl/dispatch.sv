// Dispatcher

module dispatch #(
    parameter int LANES = 6,
    parameter int DROP_DEPTH = 8
) (
    input  logic                 clock,
    input  logic                 reset_n,
    input  logic                 chip_reset_n,

    // L row from u_wavelet_h_low
    input  logic                 low_coef_valid,
    input  logic [1:0]           low_coef_kind,
    input  logic [2:0]           low_coef_block,
    input  logic [6:0]           low_coef_index,
    input  logic [15:0]          low_coef_data,

    // H row from u_wavelet_h_high
    input  logic                 high_coef_valid,
    input  logic [1:0]           high_coef_kind,
    input  logic [2:0]           high_coef_block,
    input  logic [6:0]           high_coef_index,
    input  logic [15:0]          high_coef_data,

    // lane write bus
    output logic [LANES-1:0]     lane_write_enable,
    output logic [7:0]           lane_write_address,
    output logic [31:0]          lane_write_data,

    // close descriptors
    output logic [LANES-1:0]     lane_close_valid,
    output logic [1:0]           close_slot,
    output logic [3:0]           close_position,
    output logic [5:0]           close_precinct,
    output logic                 close_frame,
    output logic                 close_first,
    output logic [3:0]           close_top,
    output logic [5:0]           close_sequence,

    // free reports
    input  logic [LANES-1:0]     lane_slot_free,
    input  logic [2*LANES-1:0]   lane_free_slot,

    // drop packets
    output logic                 packet_valid,
    input  logic                 packet_ready,
    output logic [31:0]          packet_data,
    output logic                 packet_last,

    // whole packets at the output port
    input  logic                 sent_packet,
    input  logic                 sent_frame,

    output logic                 status_drop
);

    localparam int DROP_BITS = $clog2(DROP_DEPTH);

    typedef struct packed {
        logic [3:0] position;
        logic [5:0] precinct;
        logic       frame;
    } drop_t;

    // frame bit
    logic        frame_latest;
    logic        frame_next;
    logic        last_sent_frame;
    logic        pipeline_start;
    logic        low_frame_start_seen;
    logic        high_frame_start_seen;
    logic [1:0]  low_frame_count;
    logic [1:0]  high_frame_count;
    logic        same_frame;
    logic        low_has_bit;
    logic        high_has_bit;
    logic        low_frame_new;
    logic        high_frame_new;
    logic        low_frame_bit;
    logic        high_frame_bit;

    // row ports
    logic        low_open_request;
    logic        low_open_granted;
    logic [2:0]  low_open_lane;
    logic [1:0]  low_open_slot;
    logic        low_word_valid;
    logic        low_word_take;
    logic [2:0]  low_word_lane;
    logic [1:0]  low_word_slot;
    logic [5:0]  low_word_index;
    logic [31:0] low_word_data;
    logic        low_word_last;
    logic [3:0]  low_word_position;
    logic [5:0]  low_word_precinct;
    logic        low_word_frame;
    logic        low_word_first;
    logic [3:0]  low_word_top;
    logic        low_drop_valid;
    logic        low_drop_take;
    drop_t       low_drop;
    logic        low_release_valid;
    logic [2:0]  low_release_lane;
    logic [1:0]  low_release_slot;

    logic        high_open_request;
    logic        high_open_granted;
    logic [2:0]  high_open_lane;
    logic [1:0]  high_open_slot;
    logic        high_word_valid;
    logic        high_word_take;
    logic [2:0]  high_word_lane;
    logic [1:0]  high_word_slot;
    logic [5:0]  high_word_index;
    logic [31:0] high_word_data;
    logic        high_word_last;
    logic [3:0]  high_word_position;
    logic [5:0]  high_word_precinct;
    logic        high_word_frame;
    logic        high_word_first;
    logic [3:0]  high_word_top;
    logic        high_drop_valid;
    logic        high_drop_take;
    drop_t       high_drop;
    logic        high_release_valid;
    logic [2:0]  high_release_lane;
    logic [1:0]  high_release_slot;

    // slots
    logic [4*LANES-1:0] slot_in_use;
    logic [4*LANES-1:0] low_taken;
    logic [4*LANES-1:0] high_taken;
    logic [LANES-1:0]   free_seen;
    logic [2*LANES-1:0] free_slot_seen;

    // write bus
    logic        prefer_high;
    logic        take_high;
    logic        bus_take;
    logic        close_pending;
    logic [2:0]  close_lane_pending;
    logic [1:0]  close_slot_pending;
    logic [3:0]  close_position_pending;
    logic [5:0]  close_precinct_pending;
    logic        close_frame_pending;
    logic        close_first_pending;
    logic [3:0]  close_top_pending;

    // drop queue
    drop_t                drop_queue [DROP_DEPTH];
    logic [DROP_BITS:0]   drop_write;
    logic [DROP_BITS:0]   drop_read;
    logic                 drop_room;
    logic                 prefer_high_drop;
    drop_t                drop_incoming;
    drop_t                drop_head;

    // blocks closed at each position since reset
    logic [5:0]           position_sequence [16];

    dispatch_row #(
        .ROW (1'b0)
    ) u_low_row (
        .clock            (clock),
        .reset_n          (reset_n),
        .frame_bit        (low_frame_bit),
        .frame_start_seen (low_frame_start_seen),
        .coef_valid       (low_coef_valid),
        .coef_kind        (low_coef_kind),
        .coef_block       (low_coef_block),
        .coef_index       (low_coef_index),
        .coef_data        (low_coef_data),
        .open_request     (low_open_request),
        .open_granted     (low_open_granted),
        .open_lane        (low_open_lane),
        .open_slot        (low_open_slot),
        .word_valid       (low_word_valid),
        .word_take        (low_word_take),
        .word_lane        (low_word_lane),
        .word_slot        (low_word_slot),
        .word_index       (low_word_index),
        .word_data        (low_word_data),
        .word_last        (low_word_last),
        .word_position    (low_word_position),
        .word_precinct    (low_word_precinct),
        .word_frame       (low_word_frame),
        .word_first       (low_word_first),
        .word_top         (low_word_top),
        .drop_valid       (low_drop_valid),
        .drop_take        (low_drop_take),
        .drop_position    (low_drop.position),
        .drop_precinct    (low_drop.precinct),
        .drop_frame       (low_drop.frame),
        .release_valid    (low_release_valid),
        .release_lane     (low_release_lane),
        .release_slot     (low_release_slot)
    );

    dispatch_row #(
        .ROW (1'b1)
    ) u_high_row (
        .clock            (clock),
        .reset_n          (reset_n),
        .frame_bit        (high_frame_bit),
        .frame_start_seen (high_frame_start_seen),
        .coef_valid       (high_coef_valid),
        .coef_kind        (high_coef_kind),
        .coef_block       (high_coef_block),
        .coef_index       (high_coef_index),
        .coef_data        (high_coef_data),
        .open_request     (high_open_request),
        .open_granted     (high_open_granted),
        .open_lane        (high_open_lane),
        .open_slot        (high_open_slot),
        .word_valid       (high_word_valid),
        .word_take        (high_word_take),
        .word_lane        (high_word_lane),
        .word_slot        (high_word_slot),
        .word_index       (high_word_index),
        .word_data        (high_word_data),
        .word_last        (high_word_last),
        .word_position    (high_word_position),
        .word_precinct    (high_word_precinct),
        .word_frame       (high_word_frame),
        .word_first       (high_word_first),
        .word_top         (high_word_top),
        .drop_valid       (high_drop_valid),
        .drop_take        (high_drop_take),
        .drop_position    (high_drop.position),
        .drop_precinct    (high_drop.precinct),
        .drop_frame       (high_drop.frame),
        .release_valid    (high_release_valid),
        .release_lane     (high_release_lane),
        .release_slot     (high_release_slot)
    );

    // Give each frame that opens a block the inverse of the frame before
    // A frame that opens no block sends no packet and leaves the bit as it is.
    // The first block that a row opens in a frame takes a new bit, unless the
    // other row has opened one in the same frame. The rows count frame starts
    // to tell whether they are in the same frame.
    assign frame_next = ~frame_latest;
    assign same_frame = low_frame_count == high_frame_count;
    assign low_frame_new = low_open_request && !low_has_bit;
    assign high_frame_new = high_open_request && !high_has_bit;

    // Keep the frame bit of the last whole packet at the port
    // A pipeline reset loses the packets that were still inside and cuts the
    // one on the port, so the frame bit restarts from the last frame whose
    // packet the FPGA has taken whole.
    always_ff @(posedge clock or negedge chip_reset_n) begin
        if (!chip_reset_n) begin
            last_sent_frame <= 1'b1;
            frame_latest <= 1'b1;
        end else begin
            if (sent_packet) begin
                last_sent_frame <= sent_frame;
            end
            if (pipeline_start) begin
                frame_latest <= last_sent_frame;
            end else if (low_frame_new || high_frame_new) begin
                frame_latest <= frame_next;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pipeline_start <= 1'b1;
        end else begin
            pipeline_start <= 1'b0;
        end
    end

    // Track the frame of each row and whether it has its bit
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            low_frame_count <= '0;
            low_has_bit <= 1'b0;
            low_frame_bit <= 1'b0;
        end else if (low_frame_start_seen) begin
            low_frame_count <= low_frame_count + 2'd1;
            low_has_bit <= 1'b0;
        end else if (low_frame_new || (high_frame_new && same_frame)) begin
            low_has_bit <= 1'b1;
            low_frame_bit <= frame_next;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            high_frame_count <= '0;
            high_has_bit <= 1'b0;
            high_frame_bit <= 1'b0;
        end else if (high_frame_start_seen) begin
            high_frame_count <= high_frame_count + 2'd1;
            high_has_bit <= 1'b0;
        end else if (high_frame_new || (low_frame_new && same_frame)) begin
            high_has_bit <= 1'b1;
            high_frame_bit <= frame_next;
        end
    end

    // Choose slots for the blocks that open in this cycle
    dispatch_slot_choice #(
        .LANES (LANES)
    ) u_slot_choice (
        .slot_in_use  (slot_in_use),
        .low_request  (low_open_request),
        .high_request (high_open_request),
        .low_granted  (low_open_granted),
        .low_lane     (low_open_lane),
        .low_slot     (low_open_slot),
        .high_granted (high_open_granted),
        .high_lane    (high_open_lane),
        .high_slot    (high_open_slot),
        .low_taken    (low_taken),
        .high_taken   (high_taken)
    );

    // Register the free reports
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            free_seen <= '0;
            free_slot_seen <= '0;
        end else begin
            free_seen <= lane_slot_free;
            free_slot_seen <= lane_free_slot;
        end
    end

    // Track slots in use from opening to the free report or abort
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_in_use <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int slot = 0; slot < 4; slot++) begin
                    if (free_seen[lane] && free_slot_seen[2*lane +: 2] == 2'(slot)) begin
                        slot_in_use[4*lane + slot] <= 1'b0;
                    end
                    if (low_release_valid && low_release_lane == 3'(lane) && low_release_slot == 2'(slot)) begin
                        slot_in_use[4*lane + slot] <= 1'b0;
                    end
                    if (high_release_valid && high_release_lane == 3'(lane) && high_release_slot == 2'(slot)) begin
                        slot_in_use[4*lane + slot] <= 1'b0;
                    end
                    if (low_taken[4*lane + slot] || high_taken[4*lane + slot]) begin
                        slot_in_use[4*lane + slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // Alternate the write bus between the rows when both wait
    assign take_high = high_word_valid && (!low_word_valid || prefer_high);
    assign high_word_take = take_high;
    assign low_word_take = low_word_valid && !take_high;
    assign bus_take = low_word_valid || high_word_valid;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            prefer_high <= 1'b0;
            lane_write_enable <= '0;
            lane_write_address <= '0;
            lane_write_data <= '0;
        end else begin
            if (low_word_valid && high_word_valid) begin
                prefer_high <= !prefer_high;
            end
            lane_write_enable <= '0;
            if (bus_take) begin
                lane_write_enable[take_high ? high_word_lane : low_word_lane] <= 1'b1;
                lane_write_address <= take_high ? {high_word_slot, high_word_index} : {low_word_slot, low_word_index};
                lane_write_data <= take_high ? high_word_data : low_word_data;
            end
        end
    end

    // Send the close descriptor in the cycle after the last word is written,
    // numbering the closes at each position
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            close_pending <= 1'b0;
            close_lane_pending <= '0;
            close_slot_pending <= '0;
            close_position_pending <= '0;
            close_precinct_pending <= '0;
            close_frame_pending <= 1'b0;
            close_first_pending <= 1'b0;
            close_top_pending <= '0;
        end else begin
            close_pending <= bus_take && (take_high ? high_word_last : low_word_last);
            if (bus_take) begin
                close_lane_pending <= take_high ? high_word_lane : low_word_lane;
                close_slot_pending <= take_high ? high_word_slot : low_word_slot;
                close_position_pending <= take_high ? high_word_position : low_word_position;
                close_precinct_pending <= take_high ? high_word_precinct : low_word_precinct;
                close_frame_pending <= take_high ? high_word_frame : low_word_frame;
                close_first_pending <= take_high ? high_word_first : low_word_first;
                close_top_pending <= take_high ? high_word_top : low_word_top;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_close_valid <= '0;
            close_slot <= '0;
            close_position <= '0;
            close_precinct <= '0;
            close_frame <= 1'b0;
            close_first <= 1'b0;
            close_top <= '0;
            close_sequence <= '0;
            for (int position = 0; position < 16; position++) begin
                position_sequence[position] <= '0;
            end
        end else begin
            lane_close_valid <= '0;
            if (close_pending) begin
                close_sequence <= position_sequence[close_position_pending];
                position_sequence[close_position_pending] <= position_sequence[close_position_pending] + 6'd1;
                lane_close_valid[close_lane_pending] <= 1'b1;
                close_slot <= close_slot_pending;
                close_position <= close_position_pending;
                close_precinct <= close_precinct_pending;
                close_frame <= close_frame_pending;
                close_first <= close_first_pending;
                close_top <= close_top_pending;
            end
        end
    end

    // Queue drops in closing order, one a cycle, alternating between rows
    assign drop_room = (drop_write - drop_read) != (DROP_BITS+1)'(DROP_DEPTH);
    assign high_drop_take = drop_room && high_drop_valid && (!low_drop_valid || prefer_high_drop);
    assign low_drop_take = drop_room && low_drop_valid && !high_drop_take;
    assign drop_incoming = high_drop_take ? high_drop : low_drop;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int entry = 0; entry < DROP_DEPTH; entry++) begin
                drop_queue[entry] <= '0;
            end
            drop_write <= '0;
            prefer_high_drop <= 1'b0;
        end else begin
            if (low_drop_valid && high_drop_valid && drop_room) begin
                prefer_high_drop <= !prefer_high_drop;
            end
            if (low_drop_take || high_drop_take) begin
                drop_queue[drop_write[DROP_BITS-1:0]] <= drop_incoming;
                drop_write <= drop_write + 1'b1;
            end
        end
    end

    // Send one drop packet per dropped block
    assign drop_head = drop_queue[drop_read[DROP_BITS-1:0]];
    assign packet_last = 1'b1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_valid <= 1'b0;
            packet_data <= '0;
            drop_read <= '0;
            status_drop <= 1'b0;
        end else begin
            status_drop <= packet_valid && packet_ready;
            if (!packet_valid || packet_ready) begin
                packet_valid <= drop_read != drop_write;
                if (drop_read != drop_write) begin
                    packet_data <= {drop_head.position, drop_head.frame, drop_head.precinct, 1'b1,
                                    6'd0, 4'd15, 10'd1023};
                    drop_read <= drop_read + 1'b1;
                end
            end
        end
    end

endmodule
