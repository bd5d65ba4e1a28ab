// Coder lane

module coder_lane (
    input  logic        clock,
    input  logic        buffer_clock,
    input  logic        reset_n,
    input  logic        shift,
    input  logic [10:0] budget,
    input  logic [7:0]  cap,
    input  logic        lane_write_enable,
    input  logic [7:0]  lane_write_address,
    input  logic [31:0] lane_write_data,
    input  logic        lane_close_valid,
    input  logic [1:0]  close_slot,
    input  logic [3:0]  close_position,
    input  logic [5:0]  close_precinct,
    input  logic        close_frame,
    input  logic        close_first,
    input  logic [3:0]  close_top,
    input  logic [5:0]  close_sequence,
    output logic        lane_slot_free,
    output logic [1:0]  lane_free_slot,
    output logic        context_request,
    output logic        context_save,
    output logic [3:0]  context_position,
    output logic [5:0]  context_sequence,
    input  logic        context_grant,
    input  logic [2:0]  context_word,
    input  logic        context_read_valid,
    input  logic [31:0] context_read_data,
    output logic [31:0] context_write_data,
    input  logic [95:0] saved_count,
    output logic        packet_valid,
    input  logic        packet_ready,
    output logic [31:0] packet_data,
    output logic        packet_last
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        LOAD,
        START,
        CODE
    } lane_state_t;

    // Close descriptors by slot
    logic [3:0] slot_position [4];
    logic [5:0] slot_precinct [4];
    logic       slot_frame [4];
    logic       slot_first [4];
    logic [3:0] slot_top [4];
    logic [5:0] slot_sequence [4];

    // Closed slots in closing order
    logic [1:0] order [4];
    logic [2:0] order_count;
    logic       order_pop;

    // Block in hand
    lane_state_t state;
    logic [1:0]  current_slot;
    logic [3:0]  current_position;
    logic        current_first;
    logic        current_empty;
    logic [5:0]  current_sequence;
    logic        take_block;
    logic [3:0]  next_position;
    logic [5:0]  next_sequence;
    logic        predecessor_saved;
    logic        load_requesting;
    logic [2:0]  load_words;
    logic        load_done;

    // Context save of the block before
    logic        save_requesting;
    logic [3:0]  save_settle;
    logic [3:0]  save_position;
    logic [5:0]  save_sequence;
    logic        contexts_free;

    // Unit controls
    logic        modeler_start;
    logic        modeler_run;
    logic        coder_start;
    logic        context_clear;
    logic        empty_end;
    logic        block_end;
    logic        empty_finish;
    logic        contexts_ready;
    logic        begin_coding;

    // Unit connections
    logic        read_enable;
    logic [7:0]  read_address;
    logic [31:0] read_data;
    logic        hold;
    logic        bin_valid;
    logic        bin_value;
    logic [4:0]  bin_context;
    logic        bin_last;
    logic        coder_done;
    logic [9:0]  stop_point;
    logic        event_valid;
    logic        event_lps;
    logic [8:0]  event_width;
    logic [2:0]  event_shift;
    logic        event_end;
    logic        former_idle;
    logic        token_push;
    logic        token_has_first;
    logic [7:0]  token_first;
    logic        token_fill;
    logic [7:0]  token_count;
    logic        token_end;
    logic        info_full;

    // Coefficient slots: dispatch writes port A, the modeler reads port B
    sram_2p_256x32 u_slots (
        .write_clock   (clock),
        .write_enable  (lane_write_enable),
        .write_address (lane_write_address),
        .write_data    (lane_write_data),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .shift         (shift)
    );

    // Keep each closed slot's descriptor
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int slot = 0; slot < 4; slot++) begin
                slot_position[slot] <= 4'd0;
                slot_precinct[slot] <= 6'd0;
                slot_frame[slot] <= 1'b0;
                slot_first[slot] <= 1'b0;
                slot_top[slot] <= 4'd0;
                slot_sequence[slot] <= 6'd0;
            end
        end else if (lane_close_valid) begin
            slot_position[close_slot] <= close_position;
            slot_precinct[close_slot] <= close_precinct;
            slot_frame[close_slot] <= close_frame;
            slot_first[close_slot] <= close_first;
            slot_top[close_slot] <= close_top;
            slot_sequence[close_slot] <= close_sequence;
        end
    end

    // Queue closed slots; a slot closes at most once while it is in use
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int entry = 0; entry < 4; entry++) begin
                order[entry] <= 2'd0;
            end
            order_count <= 3'd0;
        end else begin
            for (int entry = 0; entry < 4; entry++) begin
                if (order_pop) begin
                    if (lane_close_valid && 3'(entry) == order_count - 3'd1) begin
                        order[entry] <= close_slot;
                    end else if (entry < 3) begin
                        order[entry] <= order[entry + 1];
                    end
                end else if (lane_close_valid && 3'(entry) == order_count) begin
                    order[entry] <= close_slot;
                end
            end
            order_count <= order_count + {2'b00, lane_close_valid} - {2'b00, order_pop};
        end
    end

    // Take the oldest closed slot once the header queue has room
    assign take_block = (state == IDLE) & (order_count != 3'd0) & ~info_full;
    assign order_pop = take_block;
    assign modeler_start = take_block & (slot_top[order[0]] != 4'd15);

    // Start once every block closed before at this position has saved
    // The scoreboard is compared a cycle ahead for the block in hand or the one being taken, so a save is seen a
    // cycle late. A count that equals the sequence cannot move on until this block itself saves.
    assign next_position = take_block ? slot_position[order[0]] : current_position;
    assign next_sequence = take_block ? slot_sequence[order[0]] : current_sequence;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            predecessor_saved <= 1'b0;
        end else begin
            predecessor_saved <= saved_count[6 * next_position +: 6] == next_sequence;
        end
    end

    // Load contexts once the save before has been granted, since the store serves one burst at a time
    assign contexts_free = ~save_requesting & (save_settle == 4'd0);
    assign load_done = context_read_valid & (load_words == 3'd7);
    assign context_clear = (state == WAIT) & current_first & predecessor_saved & contexts_free;

    // Start coding as the last context word arrives, once the low register has flushed the block before
    assign contexts_ready = context_clear | ((state == LOAD) & load_done) | (state == START);
    assign begin_coding = former_idle & ~current_empty;
    assign coder_start = contexts_ready & begin_coding;
    assign empty_finish = (state == START) & former_idle & current_empty & ~hold;
    assign empty_end = empty_finish;

    // Let the first bin into the modeler's register with the start, since the state read follows a cycle later
    assign modeler_run = (state == CODE) | coder_start;
    assign block_end = (state == CODE) & coder_done;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            current_slot <= 2'd0;
            current_position <= 4'd0;
            current_first <= 1'b0;
            current_empty <= 1'b0;
            current_sequence <= 6'd0;
            load_requesting <= 1'b0;
            load_words <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take_block) begin
                        current_slot <= order[0];
                        current_position <= slot_position[order[0]];
                        current_first <= slot_first[order[0]];
                        current_empty <= slot_top[order[0]] == 4'd15;
                        current_sequence <= slot_sequence[order[0]];
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (coder_start) begin
                        state <= CODE;
                    end else if (context_clear) begin
                        state <= START;
                    end else if (!current_first && predecessor_saved && !save_requesting) begin
                        load_requesting <= 1'b1;
                        load_words <= 3'd0;
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    if (context_grant) begin
                        load_requesting <= 1'b0;
                    end
                    if (context_read_valid) begin
                        load_words <= load_words + 3'd1;
                    end
                    if (coder_start) begin
                        state <= CODE;
                    end else if (load_done) begin
                        state <= START;
                    end
                end
                START: begin
                    if (coder_start) begin
                        state <= CODE;
                    end else if (empty_finish) begin
                        state <= IDLE;
                    end
                end
                CODE: begin
                    if (coder_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Save the finished block's contexts and keep them still through the burst
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            save_requesting <= 1'b0;
            save_settle <= 4'd0;
            save_position <= 4'd0;
            save_sequence <= 6'd0;
        end else begin
            if (block_end || empty_finish) begin
                save_requesting <= 1'b1;
                save_position <= current_position;
                save_sequence <= current_sequence;
            end else if (save_requesting && context_grant) begin
                save_requesting <= 1'b0;
                save_settle <= 4'd9;
            end else if (save_settle != 4'd0) begin
                save_settle <= save_settle - 4'd1;
            end
        end
    end

    // Request the store, the save ahead of the next load
    assign context_request = save_requesting | load_requesting;
    assign context_save = save_requesting;
    assign context_position = save_requesting ? save_position : current_position;
    assign context_sequence = save_requesting ? save_sequence : current_sequence;

    // Report the slot free once the modeler has left it
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_slot_free <= 1'b0;
            lane_free_slot <= 2'd0;
        end else begin
            lane_slot_free <= block_end | empty_finish;
            lane_free_slot <= current_slot;
        end
    end

    context_modeler u_modeler (
        .clock        (clock),
        .reset_n      (reset_n),
        .start        (modeler_start),
        .start_slot   (order[0]),
        .start_top    (slot_top[order[0]]),
        .run          (modeler_run),
        .abort        (block_end),
        .hold         (hold),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .bin_valid    (bin_valid),
        .bin_value    (bin_value),
        .bin_context  (bin_context),
        .bin_last     (bin_last)
    );

    arith_coder u_coder (
        .clock         (clock),
        .reset_n       (reset_n),
        .hold          (hold),
        .start         (coder_start),
        .budget        (budget),
        .cap           (cap),
        .bin_valid     (bin_valid),
        .bin_value     (bin_value),
        .bin_context   (bin_context),
        .bin_last      (bin_last),
        .context_clear (context_clear),
        .load_valid    (context_read_valid),
        .load_word     (context_word),
        .load_data     (context_read_data),
        .save_word     (context_word),
        .save_data     (context_write_data),
        .done          (coder_done),
        .stop_point    (stop_point),
        .event_valid   (event_valid),
        .event_lps     (event_lps),
        .event_width   (event_width),
        .event_shift   (event_shift),
        .event_end     (event_end)
    );

    byte_former u_former (
        .clock           (clock),
        .reset_n         (reset_n),
        .hold            (hold),
        .event_valid     (event_valid),
        .event_lps       (event_lps),
        .event_width     (event_width),
        .event_shift     (event_shift),
        .event_end       (event_end),
        .empty_end       (empty_end),
        .idle            (former_idle),
        .token_push      (token_push),
        .token_has_first (token_has_first),
        .token_first     (token_first),
        .token_fill      (token_fill),
        .token_count     (token_count),
        .token_end       (token_end)
    );

    byte_buffer u_buffer (
        .clock           (buffer_clock),
        .reset_n         (reset_n),
        .token_push      (token_push),
        .token_has_first (token_has_first),
        .token_first     (token_first),
        .token_fill      (token_fill),
        .token_count     (token_count),
        .token_end       (token_end),
        .hold            (hold),
        .info_push       (take_block),
        .info_position   (slot_position[order[0]]),
        .info_precinct   (slot_precinct[order[0]]),
        .info_frame      (slot_frame[order[0]]),
        .info_top        (slot_top[order[0]]),
        .stop_write      (block_end),
        .stop_value      (stop_point),
        .info_full       (info_full),
        .packet_valid    (packet_valid),
        .packet_ready    (packet_ready),
        .packet_data     (packet_data),
        .packet_last     (packet_last)
    );

endmodule
