// Dispatcher row channels

module dispatch_row #(
    parameter logic ROW = 1'b0
) (
    input  logic        clock,
    input  logic        reset_n,

    // frame bit for this row's blocks, and its frame starts
    input  logic        frame_bit,
    output logic        frame_start_seen,

    // coefficient stream
    input  logic        coef_valid,
    input  logic [1:0]  coef_kind,
    input  logic [2:0]  coef_block,
    input  logic [6:0]  coef_index,
    input  logic [15:0] coef_data,

    // slot for a block that opens in this cycle
    output logic        open_request,
    input  logic        open_granted,
    input  logic [2:0]  open_lane,
    input  logic [1:0]  open_slot,

    // oldest word waiting for the write bus
    output logic        word_valid,
    input  logic        word_take,
    output logic [2:0]  word_lane,
    output logic [1:0]  word_slot,
    output logic [5:0]  word_index,
    output logic [31:0] word_data,
    output logic        word_last,
    output logic [3:0]  word_position,
    output logic [5:0]  word_precinct,
    output logic        word_frame,
    output logic        word_first,
    output logic [3:0]  word_top,

    // dropped or aborted block, in closing order
    output logic        drop_valid,
    input  logic        drop_take,
    output logic [3:0]  drop_position,
    output logic [5:0]  drop_precinct,
    output logic        drop_frame,

    // slot of an aborted block
    output logic        release_valid,
    output logic [2:0]  release_lane,
    output logic [1:0]  release_slot
);

    localparam int QUEUE_DEPTH = 4;

    localparam logic [1:0] KIND_COEFFICIENT = 2'd0;
    localparam logic [1:0] KIND_FRAME_START = 2'd1;
    localparam logic [1:0] KIND_FRAME_ABORT = 2'd3;

    typedef struct packed {
        logic [2:0]  lane;
        logic [1:0]  slot;
        logic [5:0]  index;
        logic [31:0] data;
        logic        last;
        logic [2:0]  block;
        logic [5:0]  precinct;
        logic        frame;
        logic        first;
        logic [3:0]  top;
    } word_t;

    // input stage
    logic        stage_valid;
    logic [1:0]  stage_kind;
    logic [2:0]  stage_block;
    logic [6:0]  stage_index;
    logic [15:0] stage_data;

    // channel state: 0 L3, 1 H3, 2 H2, 3 H1
    logic        channel_open [4];
    logic        channel_dropped [4];
    logic [2:0]  channel_block [4];
    logic [2:0]  channel_lane [4];
    logic [1:0]  channel_slot [4];
    logic [5:0]  channel_precinct [4];
    logic        channel_first [4];
    logic [14:0] channel_magnitude [4];
    logic [15:0] channel_pair [4];

    // precinct of each position in the frame, and whether its next block
    // starts from the initial states
    logic [5:0]  position_count [8];
    logic [7:0]  position_initial;

    // dropped blocks still to report
    logic        drop_pending [4];
    logic        drop_holds_slot [4];
    logic [2:0]  drop_lane [4];
    logic [1:0]  drop_slot [4];
    logic [2:0]  drop_block [4];
    logic [5:0]  drop_precinct_of [4];
    logic        drop_frame_of [4];
    logic [2:0]  abort_wait;

    word_t       queue [QUEUE_DEPTH];
    word_t       queue_head;
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;

    logic        is_coefficient;
    logic        is_boundary;
    logic [1:0]  channel;
    logic [15:0] negated;
    logic [14:0] magnitude;
    logic [14:0] magnitude_total;
    logic [3:0]  top;
    logic        block_open;
    logic        push;
    logic        last_coefficient;
    logic        close_dropped;
    word_t       push_word;

    logic        drain_found;
    logic [1:0]  drain_channel;

    // Register the stream
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            stage_kind <= '0;
            stage_block <= '0;
            stage_index <= '0;
            stage_data <= '0;
        end else begin
            stage_valid <= coef_valid;
            if (coef_valid) begin
                stage_kind <= coef_kind;
                stage_block <= coef_block;
                stage_index <= coef_index;
                stage_data <= coef_data;
            end
        end
    end

    // Decode the item
    assign is_coefficient = stage_valid && stage_kind == KIND_COEFFICIENT;
    assign is_boundary = stage_valid && (stage_kind == KIND_FRAME_START || stage_kind == KIND_FRAME_ABORT);
    assign channel = stage_block[2] ? 2'd3 : stage_block[1] ? 2'd2 : stage_block[0] ? 2'd1 : 2'd0;
    assign open_request = is_coefficient && stage_index == 7'd0;
    assign block_open = open_request || channel_open[channel];
    assign last_coefficient = is_coefficient && stage_index == 7'd127 && channel_open[channel];

    // Take the magnitude, saturating -32768 to 15 bits
    assign negated = -stage_data;
    assign magnitude = stage_data[15] ? (negated[15] ? 15'h7FFF : negated[14:0]) : stage_data[14:0];
    assign magnitude_total = channel_magnitude[channel] | magnitude;

    // Find the top plane, 15 for an empty block
    always_comb begin
        top = 4'd15;
        for (int plane = 0; plane < 15; plane++) begin
            if (magnitude_total[plane]) begin
                top = 4'(plane);
            end
        end
    end

    // Update the channel of the item
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int c = 0; c < 4; c++) begin
                channel_open[c] <= 1'b0;
                channel_dropped[c] <= 1'b0;
                channel_block[c] <= '0;
                channel_lane[c] <= '0;
                channel_slot[c] <= '0;
                channel_precinct[c] <= '0;
                channel_first[c] <= 1'b0;
                channel_magnitude[c] <= '0;
                channel_pair[c] <= '0;
            end
            for (int p = 0; p < 8; p++) begin
                position_count[p] <= '0;
            end
            position_initial <= '1;
        end else if (open_request) begin
            channel_open[channel] <= 1'b1;
            channel_dropped[channel] <= !open_granted;
            channel_block[channel] <= stage_block;
            channel_lane[channel] <= open_lane;
            channel_slot[channel] <= open_slot;
            channel_precinct[channel] <= position_count[stage_block];
            channel_first[channel] <= position_initial[stage_block];
            channel_magnitude[channel] <= magnitude;
            channel_pair[channel] <= stage_data;
            position_count[stage_block] <= position_count[stage_block] + 6'd1;
            position_initial[stage_block] <= !open_granted;
        end else if (is_coefficient && channel_open[channel]) begin
            channel_magnitude[channel] <= magnitude_total;
            if (!stage_index[0]) begin
                channel_pair[channel] <= stage_data;
            end
            if (stage_index == 7'd127) begin
                channel_open[channel] <= 1'b0;
            end
        end else if (is_boundary) begin
            for (int c = 0; c < 4; c++) begin
                channel_open[c] <= 1'b0;
            end
            if (stage_kind == KIND_FRAME_START) begin
                for (int p = 0; p < 8; p++) begin
                    position_count[p] <= '0;
                end
                position_initial <= '1;
            end
        end
    end

    // Report each frame start for the frame bit
    assign frame_start_seen = stage_valid && stage_kind == KIND_FRAME_START;

    // Queue each completed pair of a kept block
    assign push = is_coefficient && stage_index[0] && block_open && !channel_dropped[channel];
    assign close_dropped = last_coefficient && channel_dropped[channel];

    always_comb begin
        push_word.lane = channel_lane[channel];
        push_word.slot = channel_slot[channel];
        push_word.index = stage_index[6:1];
        push_word.data = {stage_data, channel_pair[channel]};
        push_word.last = stage_index == 7'd127;
        push_word.block = channel_block[channel];
        push_word.precinct = channel_precinct[channel];
        push_word.frame = frame_bit;
        push_word.first = channel_first[channel];
        push_word.top = top;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue[entry] <= '0;
            end
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (push) begin
                queue[queue_write] <= push_word;
                queue_write <= queue_write + 2'd1;
            end
            if (word_take) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(word_take);
        end
    end

    assign word_valid = queue_count != 3'd0;
    assign queue_head = queue[queue_read];
    assign word_lane = queue_head.lane;
    assign word_slot = queue_head.slot;
    assign word_index = queue_head.index;
    assign word_data = queue_head.data;
    assign word_last = queue_head.last;
    assign word_position = {ROW, queue_head.block};
    assign word_precinct = queue_head.precinct;
    assign word_frame = queue_head.frame;
    assign word_first = queue_head.first;
    assign word_top = queue_head.top;

    // Pick the lowest channel with a drop to report
    always_comb begin
        drain_found = 1'b0;
        drain_channel = '0;
        for (int c = 3; c >= 0; c--) begin
            if (drop_pending[c]) begin
                drain_found = 1'b1;
                drain_channel = 2'(c);
            end
        end
    end

    // Keep a record of each dropped block until the queue takes it.
    // The slot of an aborted block is released only after the words queued
    // before the abort have been written, so that a later block keeps its data.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int c = 0; c < 4; c++) begin
                drop_pending[c] <= 1'b0;
                drop_holds_slot[c] <= 1'b0;
                drop_lane[c] <= '0;
                drop_slot[c] <= '0;
                drop_block[c] <= '0;
                drop_precinct_of[c] <= '0;
                drop_frame_of[c] <= 1'b0;
            end
            abort_wait <= '0;
        end else begin
            if (word_take && abort_wait != 3'd0) begin
                abort_wait <= abort_wait - 3'd1;
            end
            if (drop_take) begin
                drop_pending[drain_channel] <= 1'b0;
            end
            if (close_dropped) begin
                drop_pending[channel] <= 1'b1;
                drop_holds_slot[channel] <= 1'b0;
                drop_lane[channel] <= channel_lane[channel];
                drop_slot[channel] <= channel_slot[channel];
                drop_block[channel] <= channel_block[channel];
                drop_precinct_of[channel] <= channel_precinct[channel];
                drop_frame_of[channel] <= frame_bit;
            end
            if (is_boundary) begin
                for (int c = 0; c < 4; c++) begin
                    if (channel_open[c]) begin
                        drop_pending[c] <= 1'b1;
                        drop_holds_slot[c] <= !channel_dropped[c];
                        drop_lane[c] <= channel_lane[c];
                        drop_slot[c] <= channel_slot[c];
                        drop_block[c] <= channel_block[c];
                        drop_precinct_of[c] <= channel_precinct[c];
                        drop_frame_of[c] <= frame_bit;
                    end
                end
                abort_wait <= queue_count - 3'(word_take);
            end
        end
    end

    assign drop_valid = drain_found && abort_wait == 3'd0;
    assign drop_position = {ROW, drop_block[drain_channel]};
    assign drop_precinct = drop_precinct_of[drain_channel];
    assign drop_frame = drop_frame_of[drain_channel];

    // Release the slot of an aborted block as its drop is queued
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            release_valid <= 1'b0;
            release_lane <= '0;
            release_slot <= '0;
        end else begin
            release_valid <= drop_take && drop_holds_slot[drain_channel];
            if (drop_take) begin
                release_lane <= drop_lane[drain_channel];
                release_slot <= drop_slot[drain_channel];
            end
        end
    end

endmodule
