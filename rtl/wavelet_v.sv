// Vertical wavelet level

module wavelet_v (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        shift,

    input  logic        stream_valid,
    input  logic [1:0]  stream_kind,
    input  logic [11:0] stream_data,
    input  logic [10:0] stream_line,
    input  logic        stream_line_start,
    input  logic        stream_line_end,
    input  logic        stream_last_line,

    output logic        low_row_valid,
    output logic [1:0]  low_row_kind,
    output logic [15:0] low_row_data,
    output logic        low_row_first,
    output logic        low_row_last,

    output logic        high_row_valid,
    output logic [1:0]  high_row_kind,
    output logic [15:0] high_row_data,
    output logic        high_row_first,
    output logic        high_row_last
);

    localparam logic [1:0] KIND_PIXEL = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_END = 2'd2;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    // Work done on a column in the delay line
    localparam logic [2:0] MODE_START = 3'd0;
    localparam logic [2:0] MODE_ABORT = 3'd1;
    localparam logic [2:0] MODE_ODD = 3'd2;
    localparam logic [2:0] MODE_ODD_LAST = 3'd3;
    localparam logic [2:0] MODE_EVEN = 3'd4;
    localparam logic [2:0] MODE_EVEN_LAST = 3'd5;
    localparam logic [2:0] MODE_FLUSH = 3'd6;
    localparam logic [2:0] MODE_FLUSH_LOW = 3'd7;

    localparam int DELAY = 3;

    // Frame and column tracking
    logic        frame_open;
    logic [9:0]  column_next;
    logic [9:0]  column;
    logic        take_pixel;
    logic        first_line_pixel;
    logic        later_line_pixel;
    logic        flush_first;
    logic        flush_high;

    // Flush of the last precinct
    logic        flush_active;
    logic [9:0]  flush_column;
    logic [1:0]  flush_pace;
    logic        flush_inject;
    logic [7:0]  flush_group;

    // Frame events held while the flush runs
    logic [1:0]  pending_events;
    logic        pending_abort_next;
    logic        event_in;
    logic        event_defer;
    logic        pending_inject;
    logic [2:0]  pending_count;
    logic        pending_abort;

    // Delay-line entry
    logic        enter_valid;
    logic [2:0]  enter_mode;
    logic [9:0]  enter_column;
    logic [11:0] enter_data;
    logic        enter_first;
    logic [2:0]  line_mode;

    logic              delay_valid [DELAY];
    logic [2:0]        delay_mode [DELAY];
    logic [9:0]        delay_column [DELAY];
    logic [11:0]       delay_data [DELAY];
    logic              delay_first [DELAY];

    // Line buffer access
    logic        read_request;
    logic        read_even;
    logic        write_pending;
    logic        write_allowed;
    logic        write_even_pending;
    logic        write_first_line;
    logic [7:0]  write_address;
    logic        buffer_enable_even;
    logic        buffer_enable_odd;
    logic        buffer_write;
    logic [7:0]  buffer_address;
    logic        read_due;
    logic        read_capture;
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;
    logic [63:0] even_word;
    logic [63:0] odd_word;
    logic [63:0] even_write_data;
    logic [63:0] odd_write_data;

    // Column arithmetic
    logic        compute_valid;
    logic [2:0]  compute_mode;
    logic [9:0]  compute_column;
    logic        compute_first;
    logic [3:0]  compute_select;
    logic signed [15:0] stored_even;
    logic signed [15:0] stored_odd;
    logic signed [17:0] sample;
    logic signed [17:0] high_value;

    logic        finish_valid;
    logic [2:0]  finish_mode;
    logic [9:0]  finish_column;
    logic        finish_first;
    logic [11:0] finish_data;
    logic signed [15:0] finish_even;
    logic signed [17:0] finish_high;
    logic signed [17:0] finish_sample;
    logic signed [17:0] low_sum;
    logic signed [15:0] low_value;
    logic signed [15:0] new_even;
    logic signed [15:0] new_odd;
    logic        finish_writes;
    logic        finish_writes_even;

    // First-line pixels, delayed to meet the other lines at the write
    localparam int FIRST_DELAY = DELAY + 1;

    logic        first_valid [FIRST_DELAY];
    logic [11:0] first_data [FIRST_DELAY];
    logic        first_start [FIRST_DELAY];
    logic [9:0]  first_column_next;
    logic [9:0]  first_column;
    logic        first_writes;
    logic signed [15:0] first_even;
    logic signed [15:0] first_odd;

    // Write words in assembly
    logic [47:0] even_assembly;
    logic [47:0] odd_assembly;
    logic        group_complete;

    // Take the input
    assign take_pixel = stream_valid && stream_kind == KIND_PIXEL && frame_open;
    assign column = stream_line_start ? 10'd0 : column_next;
    assign first_line_pixel = take_pixel && stream_line == 11'd0;
    assign later_line_pixel = take_pixel && stream_line != 11'd0;
    assign event_in = stream_valid && (stream_kind == KIND_START || (stream_kind == KIND_ABORT && frame_open));
    assign event_defer = flush_active || pending_events != 2'd0;

    always_comb begin
        if (!stream_line[0]) begin
            line_mode = stream_last_line ? MODE_EVEN_LAST : MODE_EVEN;
        end else begin
            line_mode = stream_last_line ? MODE_ODD_LAST : MODE_ODD;
        end
    end

    // Follow the frame and remember how its last precinct ends
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_open <= 1'b0;
            column_next <= '0;
            flush_first <= 1'b0;
            flush_high <= 1'b0;
        end else begin
            if (take_pixel) begin
                column_next <= column + 10'd1;
                if (stream_last_line) begin
                    flush_first <= stream_line == 11'd1;
                    flush_high <= stream_line[0];
                end
            end
            if (stream_valid) begin
                case (stream_kind)
                    KIND_START: frame_open <= 1'b1;
                    KIND_END: frame_open <= 1'b0;
                    KIND_ABORT: frame_open <= 1'b0;
                    default: ;
                endcase
            end
        end
    end

    // Pace the flush at three columns in every four cycles
    assign flush_inject = flush_active && flush_pace != 2'd3;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            flush_active <= 1'b0;
            flush_column <= '0;
            flush_pace <= '0;
        end else begin
            if (stream_valid && stream_kind == KIND_END && frame_open) begin
                flush_active <= 1'b1;
                flush_column <= '0;
                flush_pace <= '0;
            end else if (flush_active) begin
                flush_pace <= flush_pace + 2'd1;
                if (flush_inject) begin
                    flush_column <= flush_column + 10'd1;
                    if (flush_column == 10'd1023) begin
                        flush_active <= 1'b0;
                    end
                end
            end
        end
    end

    // Hold frame events behind the flush
    // The events held always alternate start, abort, start, so a count says which comes next.
    assign pending_inject = !flush_active && pending_events != 2'd0;

    always_comb begin
        pending_count = {1'b0, pending_events};
        pending_abort = pending_abort_next;
        if (pending_inject) begin
            pending_count = pending_count - 3'd1;
            pending_abort = !pending_abort;
        end
        if (event_in && event_defer) begin
            if (pending_count == 3'd0) begin
                pending_abort = stream_kind == KIND_ABORT;
            end
            pending_count = pending_count + 3'd1;
        end

        // Drop the last start and abort when a fourth event comes. That frame had
        // no rows, so it opens no block and leaves the frame bit as it is.
        if (pending_count == 3'd4) begin
            pending_count = 3'd2;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_events <= '0;
            pending_abort_next <= 1'b0;
        end else begin
            pending_events <= pending_count[1:0];
            pending_abort_next <= pending_abort;
        end
    end

    // Choose what enters the delay line: flush, held event, then input
    always_comb begin
        enter_valid = 1'b0;
        enter_mode = MODE_START;
        enter_column = column;
        enter_data = stream_data;
        enter_first = stream_line == 11'd2;
        if (flush_inject) begin
            enter_valid = 1'b1;
            enter_mode = flush_high ? MODE_FLUSH : MODE_FLUSH_LOW;
            enter_column = flush_column;
            enter_first = flush_first;
        end else if (pending_inject) begin
            enter_valid = 1'b1;
            enter_mode = pending_abort_next ? MODE_ABORT : MODE_START;
        end else if (event_in && !event_defer) begin
            enter_valid = 1'b1;
            enter_mode = stream_kind == KIND_ABORT ? MODE_ABORT : MODE_START;
        end else if (later_line_pixel) begin
            enter_valid = 1'b1;
            enter_mode = line_mode;
        end
    end

    // Delay each column until its buffer words arrive
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int i = 0; i < DELAY; i++) begin
                delay_valid[i] <= 1'b0;
                delay_mode[i] <= MODE_START;
                delay_column[i] <= '0;
                delay_data[i] <= '0;
                delay_first[i] <= 1'b0;
            end
        end else begin
            delay_valid[0] <= enter_valid;
            if (enter_valid) begin
                delay_mode[0] <= enter_mode;
                delay_column[0] <= enter_column;
                delay_data[0] <= enter_data;
                delay_first[0] <= enter_first;
            end
            for (int i = 1; i < DELAY; i++) begin
                delay_valid[i] <= delay_valid[i-1];
                if (delay_valid[i-1]) begin
                    delay_mode[i] <= delay_mode[i-1];
                    delay_column[i] <= delay_column[i-1];
                    delay_data[i] <= delay_data[i-1];
                    delay_first[i] <= delay_first[i-1];
                end
            end
        end
    end

    // Decode the lane of the column a stage ahead, so the word select needs no decoder
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            compute_select <= 4'b0001;
        end else if (delay_valid[DELAY-2]) begin
            compute_select <= 4'(1 << delay_column[DELAY-2][1:0]);
        end
    end

    // Read both words of a group as its first column enters
    assign read_request = enter_valid && enter_mode >= MODE_ODD && enter_column[1:0] == 2'd0;
    assign read_even = enter_mode >= MODE_EVEN;

    // Keep a first-line write behind the flush reads of the frame before
    assign flush_group = flush_column[9:2];
    assign write_allowed = !flush_active || !write_first_line || write_address < flush_group;

    // Issue one buffer access a cycle, reads first
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_enable_even <= 1'b0;
            buffer_enable_odd <= 1'b0;
            buffer_write <= 1'b0;
            buffer_address <= '0;
            read_due <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            buffer_enable_even <= 1'b0;
            buffer_enable_odd <= 1'b0;
            buffer_write <= 1'b0;
            if (read_request) begin
                buffer_enable_even <= read_even;
                buffer_enable_odd <= 1'b1;
                buffer_address <= enter_column[9:2];
            end else if (write_pending && write_allowed) begin
                buffer_enable_even <= write_even_pending;
                buffer_enable_odd <= 1'b1;
                buffer_write <= 1'b1;
                buffer_address <= write_address;
            end
            read_due <= read_request;
            read_capture <= read_due;
        end
    end

    sram_1p_256x64 u_even_buffer (
        .clock      (clock),
        .enable     (buffer_enable_even),
        .write      (buffer_write),
        .address    (buffer_address),
        .write_data (even_write_data),
        .read_data  (even_read_data),
        .shift      (shift)
    );

    sram_1p_256x64 u_odd_buffer (
        .clock      (clock),
        .enable     (buffer_enable_odd),
        .write      (buffer_write),
        .address    (buffer_address),
        .write_data (odd_write_data),
        .read_data  (odd_read_data),
        .shift      (shift)
    );

    // Register the words straight from the macros, whose output comes late in the cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            even_word <= '0;
            odd_word <= '0;
        end else if (read_capture) begin
            even_word <= even_read_data;
            odd_word <= odd_read_data;
        end
    end

    // Predict, or form the odd partial sum
    assign compute_valid = delay_valid[DELAY-1];
    assign compute_mode = delay_mode[DELAY-1];
    assign compute_column = delay_column[DELAY-1];
    assign compute_first = delay_first[DELAY-1];

    always_comb begin
        stored_even = '0;
        stored_odd = '0;
        for (int lane = 0; lane < 4; lane++) begin
            stored_even = stored_even | (compute_select[lane] ? even_word[16 * lane +: 16] : 16'd0);
            stored_odd = stored_odd | (compute_select[lane] ? odd_word[16 * lane +: 16] : 16'd0);
        end
    end
    assign sample = {6'd0, delay_data[DELAY-1]};

    always_comb begin
        case (compute_mode)
            MODE_ODD: high_value = (sample <<< 1) - 18'(stored_odd);
            MODE_ODD_LAST: high_value = sample - 18'(stored_odd);
            MODE_EVEN, MODE_EVEN_LAST: high_value = (18'(stored_odd) - sample + 18'sd1) >>> 1;
            default: high_value = 18'(stored_odd);
        endcase
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            finish_valid <= 1'b0;
            finish_mode <= MODE_START;
            finish_column <= '0;
            finish_first <= 1'b0;
            finish_data <= '0;
            finish_even <= '0;
            finish_high <= '0;
        end else begin
            finish_valid <= compute_valid;
            if (compute_valid) begin
                finish_mode <= compute_mode;
                finish_column <= compute_column;
                finish_first <= compute_first;
                finish_data <= delay_data[DELAY-1];
                finish_even <= stored_even;
                finish_high <= high_value;
            end
        end
    end

    // Update, and form the new partial sums
    assign finish_sample = {6'd0, finish_data};
    assign low_sum = 18'(finish_even) + finish_high + (finish_first ? finish_high : 18'sd0);
    assign low_value = 16'(low_sum >>> 2);
    assign new_even = 16'((finish_sample <<< 2) + finish_high + 18'sd2);
    assign new_odd = finish_mode == MODE_EVEN ? 16'(finish_sample) : 16'(finish_high);
    assign finish_writes = finish_valid && finish_mode >= MODE_ODD && finish_mode <= MODE_EVEN_LAST;
    assign finish_writes_even = finish_mode >= MODE_EVEN;

    // Send the rows
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            low_row_valid <= 1'b0;
            low_row_kind <= KIND_PIXEL;
            low_row_data <= '0;
            low_row_first <= 1'b0;
            low_row_last <= 1'b0;
            high_row_valid <= 1'b0;
            high_row_kind <= KIND_PIXEL;
            high_row_data <= '0;
            high_row_first <= 1'b0;
            high_row_last <= 1'b0;
        end else begin
            low_row_valid <= 1'b0;
            high_row_valid <= 1'b0;
            if (finish_valid) begin
                case (finish_mode)
                    MODE_START, MODE_ABORT: begin
                        low_row_valid <= 1'b1;
                        low_row_kind <= finish_mode == MODE_ABORT ? KIND_ABORT : KIND_START;
                        high_row_valid <= 1'b1;
                        high_row_kind <= finish_mode == MODE_ABORT ? KIND_ABORT : KIND_START;
                    end
                    MODE_EVEN, MODE_EVEN_LAST, MODE_FLUSH, MODE_FLUSH_LOW: begin
                        low_row_valid <= 1'b1;
                        low_row_kind <= KIND_PIXEL;
                        low_row_data <= low_value;
                        low_row_first <= finish_column == 10'd0;
                        low_row_last <= finish_column == 10'd1023;
                        high_row_valid <= finish_mode != MODE_FLUSH_LOW;
                        high_row_kind <= KIND_PIXEL;
                        high_row_data <= 16'(finish_high);
                        high_row_first <= finish_column == 10'd0;
                        high_row_last <= finish_column == 10'd1023;
                    end
                    default: ;
                endcase
            end
        end
    end

    // Delay the first-line pixels by the depth of the other lines' arithmetic
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int i = 0; i < FIRST_DELAY; i++) begin
                first_valid[i] <= 1'b0;
                first_data[i] <= '0;
                first_start[i] <= 1'b0;
            end
            first_column_next <= '0;
        end else begin
            first_valid[0] <= first_line_pixel;
            if (first_line_pixel) begin
                first_data[0] <= stream_data;
                first_start[0] <= stream_line_start;
            end
            for (int i = 1; i < FIRST_DELAY; i++) begin
                first_valid[i] <= first_valid[i-1];
                if (first_valid[i-1]) begin
                    first_data[i] <= first_data[i-1];
                    first_start[i] <= first_start[i-1];
                end
            end
            if (first_writes) begin
                first_column_next <= first_column + 10'd1;
            end
        end
    end

    // Form the first line's partial sums
    assign first_writes = first_valid[FIRST_DELAY-1];
    assign first_column = first_start[FIRST_DELAY-1] ? 10'd0 : first_column_next;
    assign first_even = 16'({4'd0, first_data[FIRST_DELAY-1]} <<< 2) + 16'sd2;
    assign first_odd = 16'(first_data[FIRST_DELAY-1]);

    // Gather a group of four columns, then queue its write
    assign group_complete = (first_writes && first_column[1:0] == 2'd3) || (finish_writes && finish_column[1:0] == 2'd3);

    // Each lane is written through a constant select. Yosys turns a part-select
    // write at a variable offset into a select that starts below bit 0, and the
    // simulation of the design as Yosys reads it misplaces such a select.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            even_assembly <= '0;
            odd_assembly <= '0;
            even_write_data <= '0;
            odd_write_data <= '0;
            write_pending <= 1'b0;
            write_even_pending <= 1'b0;
            write_first_line <= 1'b0;
            write_address <= '0;
        end else begin
            if (first_writes) begin
                if (first_column[1:0] == 2'd3) begin
                    even_write_data <= {first_even, even_assembly};
                    odd_write_data <= {first_odd, odd_assembly};
                    write_even_pending <= 1'b1;
                    write_first_line <= 1'b1;
                    write_address <= first_column[9:2];
                end else begin
                    for (int lane = 0; lane < 3; lane++) begin
                        if (first_column[1:0] == 2'(lane)) begin
                            even_assembly[16 * lane +: 16] <= first_even;
                            odd_assembly[16 * lane +: 16] <= first_odd;
                        end
                    end
                end
            end else if (finish_writes) begin
                if (finish_column[1:0] == 2'd3) begin
                    even_write_data <= {new_even, even_assembly};
                    odd_write_data <= {new_odd, odd_assembly};
                    write_even_pending <= finish_writes_even;
                    write_first_line <= 1'b0;
                    write_address <= finish_column[9:2];
                end else begin
                    for (int lane = 0; lane < 3; lane++) begin
                        if (finish_column[1:0] == 2'(lane)) begin
                            even_assembly[16 * lane +: 16] <= new_even;
                            odd_assembly[16 * lane +: 16] <= new_odd;
                        end
                    end
                end
            end

            if (group_complete) begin
                write_pending <= 1'b1;
            end else if (!read_request && write_allowed) begin
                write_pending <= 1'b0;
            end
        end
    end

endmodule
