// Sensor receiver

module sensor_rx (
    input  logic        sensor_clock,
    input  logic        sensor_reset_n,
    input  logic [11:0] sensor_data,
    input  logic        sensor_fval,
    input  logic        sensor_lval,

    input  logic        clock,
    input  logic        reset_n,
    input  logic [10:0] lines_per_frame,

    output logic        stream_valid,
    output logic [1:0]  stream_kind,
    output logic [11:0] stream_data,
    output logic [10:0] stream_line,
    output logic        stream_line_start,
    output logic        stream_line_end,
    output logic        stream_last_line,

    output logic        status_overflow,
    output logic        status_framing,
    output logic        frame_started
);

    localparam logic [1:0] KIND_PIXEL = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_END = 2'd2;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    localparam logic [9:0] LINE_PAIRS = 10'd512;
    localparam logic [5:0] LINE_GAP_PAIRS = 6'd32;
    localparam logic [11:0] FRAME_GAP_PAIRS = 12'd2176;

    // Entry flags behind the two pixels; an entry without pixels carries its events in the pixel field
    localparam int ENTRY_PAIR = 24;
    localparam int ENTRY_LINE_START = 25;
    localparam int ENTRY_LINE_END = 26;
    localparam int ENTRY_FRAME_START = 27;
    localparam int ENTRY_BLANKING = 28;
    localparam int ENTRY_WIDTH = 29;
    localparam int EVENT_LINE_CLOSED = 0;
    localparam int EVENT_FRAME_END = 1;
    localparam int EVENT_ABORT = 2;
    localparam int EVENT_OVERFLOW = 3;

    // Sensor domain

    localparam logic [1:0] SENSOR_WAIT_LOW = 2'd0;
    localparam logic [1:0] SENSOR_IDLE = 2'd1;
    localparam logic [1:0] SENSOR_FRAME = 2'd2;

    logic [13:0] rise_sample;
    logic [13:0] fall_sample;
    logic [13:0] pair_rise;
    logic [13:0] pair_fall;
    logic [1:0]  pair_ready;

    logic [1:0]  sensor_state;
    logic        in_line;
    logic [9:0]  line_pairs;
    logic [5:0]  line_gap;
    logic [11:0] frame_gap;
    logic        abort_pending;
    logic        overflow_pending;

    logic        fval_high;
    logic        fval_low;
    logic        lval_high;
    logic        lval_low;
    logic        valids_unequal;
    logic        frame_rise;
    logic        in_frame;
    logic        line_fault;
    logic        idle_fault;
    logic        pair_taken;
    logic        line_begins;
    logic        line_closes;
    logic        frame_falls;
    logic        blanking_short;
    logic        entry_wanted;

    logic [ENTRY_WIDTH-1:0] entry;
    logic [ENTRY_WIDTH-1:0] write_entry;
    logic                   write_enable;
    logic                   write_full;

    // Capture the rising-edge sample
    always_ff @(posedge sensor_clock or negedge sensor_reset_n) begin
        if (!sensor_reset_n) begin
            rise_sample <= '0;
        end else begin
            rise_sample <= {sensor_lval, sensor_fval, sensor_data};
        end
    end

    // Capture the falling-edge sample
    always_ff @(negedge sensor_clock or negedge sensor_reset_n) begin
        if (!sensor_reset_n) begin
            fall_sample <= '0;
        end else begin
            fall_sample <= {sensor_lval, sensor_fval, sensor_data};
        end
    end

    // Pair the rising-edge pixel with the falling-edge one after it
    // The first pair after reset holds reset values, which would pass for blanking, so it is not used.
    always_ff @(posedge sensor_clock or negedge sensor_reset_n) begin
        if (!sensor_reset_n) begin
            pair_rise <= '0;
            pair_fall <= '0;
            pair_ready <= '0;
        end else begin
            pair_rise <= rise_sample;
            pair_fall <= fall_sample;
            pair_ready <= {pair_ready[0], 1'b1};
        end
    end

    // Decode the valids of the pair
    assign fval_high = pair_rise[12] & pair_fall[12];
    assign fval_low = ~pair_rise[12] & ~pair_fall[12];
    assign lval_high = pair_rise[13] & pair_fall[13];
    assign lval_low = ~pair_rise[13] & ~pair_fall[13];
    assign valids_unequal = (pair_rise[12] ^ pair_fall[12]) | (pair_rise[13] ^ pair_fall[13]);

    // Check the pair against the frame and line rules
    assign frame_rise = sensor_state == SENSOR_IDLE && fval_high;
    assign in_frame = sensor_state == SENSOR_FRAME || frame_rise;
    assign line_fault = valids_unequal
                      | (pair_rise[13] & ~pair_rise[12])
                      | (pair_fall[13] & ~pair_fall[12])
                      | (in_line & lval_high & line_pairs == LINE_PAIRS)
                      | (in_line & lval_low & line_pairs != LINE_PAIRS);
    assign idle_fault = sensor_state == SENSOR_IDLE && !frame_rise
                      && (valids_unequal || pair_rise[13] || pair_fall[13]);

    assign pair_taken = in_frame && !line_fault && lval_high;
    assign line_begins = pair_taken && !in_line;
    assign line_closes = in_frame && !line_fault && in_line && lval_low;
    assign frame_falls = sensor_state == SENSOR_FRAME && !line_fault && fval_low;
    assign blanking_short = (frame_rise && frame_gap < FRAME_GAP_PAIRS)
                          || (line_begins && line_gap < LINE_GAP_PAIRS);

    // Assemble the entry
    always_comb begin
        entry = '0;
        if (pair_taken) begin
            entry[23:0] = {pair_fall[11:0], pair_rise[11:0]};
        end else begin
            entry[EVENT_LINE_CLOSED] = line_closes;
            entry[EVENT_FRAME_END] = frame_falls;
            entry[EVENT_ABORT] = (in_frame && line_fault) || idle_fault;
        end
        entry[ENTRY_PAIR] = pair_taken;
        entry[ENTRY_LINE_START] = line_begins;
        entry[ENTRY_LINE_END] = pair_taken && line_pairs == LINE_PAIRS - 10'd1;
        entry[ENTRY_FRAME_START] = frame_rise && !line_fault;
        entry[ENTRY_BLANKING] = blanking_short && !line_fault;
    end

    assign entry_wanted = pair_ready[1] && (|entry[ENTRY_WIDTH-1:ENTRY_PAIR] || (!pair_taken && |entry[EVENT_OVERFLOW:0]));

    // Send a lost entry as an abort once there is room
    always_comb begin
        write_entry = entry;
        write_enable = entry_wanted && !write_full;
        if (abort_pending) begin
            write_entry = '0;
            write_entry[EVENT_ABORT] = 1'b1;
            write_entry[EVENT_OVERFLOW] = overflow_pending;
            write_enable = !write_full;
        end
    end

    // Track the frame, the line and the blanking
    always_ff @(posedge sensor_clock or negedge sensor_reset_n) begin
        if (!sensor_reset_n) begin
            sensor_state <= SENSOR_WAIT_LOW;
            in_line <= 1'b0;
            line_pairs <= '0;
            line_gap <= LINE_GAP_PAIRS;
            frame_gap <= FRAME_GAP_PAIRS;
            abort_pending <= 1'b0;
            overflow_pending <= 1'b0;
        end else if (pair_ready[1]) begin
            // Count the blanking since the last fall of each valid
            if (pair_rise[13] || pair_fall[13]) begin
                line_gap <= '0;
            end else if (line_gap != LINE_GAP_PAIRS) begin
                line_gap <= line_gap + 6'd1;
            end
            if (pair_rise[12] || pair_fall[12]) begin
                frame_gap <= '0;
            end else if (frame_gap != FRAME_GAP_PAIRS) begin
                frame_gap <= frame_gap + 12'd1;
            end

            // Count the pairs of the line
            if (pair_taken) begin
                in_line <= 1'b1;
                line_pairs <= in_line ? line_pairs + 10'd1 : 10'd1;
            end else begin
                in_line <= 1'b0;
                line_pairs <= '0;
            end

            // Follow the frame
            case (sensor_state)
                SENSOR_WAIT_LOW: begin
                    if (fval_low && !abort_pending) begin
                        sensor_state <= SENSOR_IDLE;
                    end
                end
                SENSOR_IDLE: begin
                    if (frame_rise && !line_fault) begin
                        sensor_state <= SENSOR_FRAME;
                    end else if (frame_rise || valids_unequal) begin
                        sensor_state <= SENSOR_WAIT_LOW;
                    end
                end
                default: begin
                    if (line_fault) begin
                        sensor_state <= SENSOR_WAIT_LOW;
                    end else if (fval_low) begin
                        sensor_state <= SENSOR_IDLE;
                    end
                end
            endcase

            // Drop the frame when the FIFO has no room
            if (abort_pending) begin
                if (!write_full) begin
                    abort_pending <= 1'b0;
                    overflow_pending <= 1'b0;
                end
            end else if (entry_wanted && write_full) begin
                abort_pending <= 1'b1;
                overflow_pending <= 1'b1;
                sensor_state <= SENSOR_WAIT_LOW;
                in_line <= 1'b0;
                line_pairs <= '0;
            end
        end
    end

    // Crossing into the core clock

    logic                   read_enable;
    logic [ENTRY_WIDTH-1:0] read_data;
    logic                   read_empty;

    sensor_fifo #(
        .WIDTH        (ENTRY_WIDTH),
        .ADDRESS_BITS (3)
    ) u_fifo (
        .write_clock   (sensor_clock),
        .write_reset_n (sensor_reset_n),
        .write_enable  (write_enable),
        .write_data    (write_entry),
        .write_full    (write_full),
        .read_clock    (clock),
        .read_reset_n  (reset_n),
        .read_enable   (read_enable),
        .read_data     (read_data),
        .read_empty    (read_empty)
    );

    // Core domain

    localparam logic [1:0] FRAME_IDLE = 2'd0;
    localparam logic [1:0] FRAME_ACTIVE = 2'd1;
    localparam logic [1:0] FRAME_DONE = 2'd2;

    logic [ENTRY_WIDTH-1:0] held;
    logic                   held_valid;
    logic                   start_sent;
    logic                   first_sent;
    logic                   reset_abort;

    logic [1:0]  frame_state;
    logic [10:0] line_count;

    logic        doing_start;
    logic        doing_first;
    logic        doing_second;
    logic        doing_events;
    logic        held_done;
    logic        frame_active;
    logic        closes_last_line;
    logic        last_line;

    // Step through the held entry, one stream item per cycle
    assign doing_start = held_valid && held[ENTRY_FRAME_START] && !start_sent;
    assign doing_first = held_valid && held[ENTRY_PAIR] && !doing_start && !first_sent;
    assign doing_second = held_valid && held[ENTRY_PAIR] && !doing_start && first_sent;
    assign doing_events = held_valid && !held[ENTRY_PAIR] && !doing_start;
    assign held_done = (doing_start && !held[ENTRY_PAIR]) || doing_second || doing_events;

    assign read_enable = !reset_abort && (!held_valid || held_done);

    // Hold the oldest entry
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            held <= '0;
            held_valid <= 1'b0;
            start_sent <= 1'b0;
            first_sent <= 1'b0;
        end else begin
            if (read_enable) begin
                held_valid <= !read_empty;
                start_sent <= 1'b0;
                first_sent <= 1'b0;
            end else begin
                start_sent <= start_sent || doing_start;
                first_sent <= first_sent || doing_first;
            end
            if (read_enable && !read_empty) begin
                held <= read_data;
            end
        end
    end

    assign frame_active = frame_state == FRAME_ACTIVE;
    assign last_line = line_count == lines_per_frame - 11'd1;
    assign closes_last_line = held[EVENT_LINE_CLOSED] && frame_active && line_count == lines_per_frame;

    // Count the lines of the frame and emit the stream
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reset_abort <= 1'b1;
            frame_state <= FRAME_IDLE;
            line_count <= '0;
            stream_valid <= 1'b0;
            stream_kind <= KIND_PIXEL;
            stream_data <= '0;
            stream_line <= '0;
            stream_line_start <= 1'b0;
            stream_line_end <= 1'b0;
            stream_last_line <= 1'b0;
            status_overflow <= 1'b0;
            status_framing <= 1'b0;
            frame_started <= 1'b0;
        end else begin
            stream_valid <= 1'b0;
            stream_line_start <= 1'b0;
            stream_line_end <= 1'b0;
            status_overflow <= 1'b0;
            status_framing <= 1'b0;
            frame_started <= 1'b0;

            // End whatever frame the reset cut off downstream
            if (reset_abort) begin
                reset_abort <= 1'b0;
                stream_valid <= 1'b1;
                stream_kind <= KIND_ABORT;
            end

            // Open a frame
            if (doing_start) begin
                status_framing <= held[ENTRY_BLANKING];
                if (!frame_active) begin
                    frame_state <= FRAME_ACTIVE;
                    line_count <= '0;
                    stream_valid <= 1'b1;
                    stream_kind <= KIND_START;
                    frame_started <= 1'b1;
                end
            end

            // Send the rising-edge pixel
            if (doing_first) begin
                if (!held[ENTRY_FRAME_START]) begin
                    status_framing <= held[ENTRY_BLANKING] || (frame_state == FRAME_DONE && held[ENTRY_LINE_START]);
                end
                if (frame_active) begin
                    stream_valid <= 1'b1;
                    stream_kind <= KIND_PIXEL;
                    stream_data <= held[11:0];
                    stream_line <= line_count;
                    stream_line_start <= held[ENTRY_LINE_START];
                    stream_last_line <= last_line;
                end
            end

            // Send the falling-edge pixel and count the line
            if (doing_second && frame_active) begin
                stream_valid <= 1'b1;
                stream_kind <= KIND_PIXEL;
                stream_data <= held[23:12];
                stream_line <= line_count;
                stream_line_end <= held[ENTRY_LINE_END];
                stream_last_line <= last_line;
                if (held[ENTRY_LINE_END]) begin
                    line_count <= line_count + 11'd1;
                end
            end

            // Close or abort the frame
            if (doing_events) begin
                status_overflow <= held[EVENT_OVERFLOW];
                if (held[EVENT_ABORT]) begin
                    status_framing <= !held[EVENT_OVERFLOW];
                    frame_state <= FRAME_IDLE;
                    if (frame_active) begin
                        stream_valid <= 1'b1;
                        stream_kind <= KIND_ABORT;
                    end
                end else if (closes_last_line) begin
                    frame_state <= held[EVENT_FRAME_END] ? FRAME_IDLE : FRAME_DONE;
                    stream_valid <= 1'b1;
                    stream_kind <= KIND_END;
                end else if (held[EVENT_FRAME_END]) begin
                    frame_state <= FRAME_IDLE;
                    if (frame_active) begin
                        status_framing <= 1'b1;
                        stream_valid <= 1'b1;
                        stream_kind <= KIND_ABORT;
                    end
                end
            end
        end
    end

endmodule
