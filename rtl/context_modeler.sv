// Bit-plane context modeler

module context_modeler (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        start,
    input  logic [1:0]  start_slot,
    input  logic [3:0]  start_top,
    input  logic        run,
    input  logic        abort,
    input  logic        hold,
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data,
    output logic        bin_valid,
    output logic        bin_value,
    output logic [4:0]  bin_context,
    output logic        bin_last
);

    localparam int QUEUE_DEPTH = 8;

    // A coefficient as the window sees it, with its flags for the plane of its pass
    typedef struct packed {
        logic negative;
        logic significant_before;
        logic plane_bit;
        logic first_refinement;
    } record_t;

    // Fetch state
    logic       fetch_active;
    logic [1:0] fetch_slot;
    logic [5:0] fetch_word;
    logic [3:0] fetch_plane;
    logic       issue;
    logic       read_pending;
    logic [3:0] read_plane;
    logic       word_valid;
    logic [3:0] word_plane;
    logic [31:0] word_data;
    logic [4:0] records_in_flight;

    // Record queue
    record_t [QUEUE_DEPTH-1:0] queue;
    logic [2:0] queue_head;
    logic [2:0] queue_tail;
    logic [3:0] queue_count;
    logic       queue_pop;
    logic       queue_nonempty;
    record_t    decoded_low;
    record_t    decoded_high;

    // Window of coefficients i-2 to i+2, centre at index 2
    record_t [4:0] window;
    logic [4:2] window_valid;
    logic [6:0] centre_index;
    logic [3:0] centre_plane;
    logic       sign_pending;
    logic       finished;
    logic       stream_exhausted;
    logic       window_shift;

    // Bin of the centre
    logic       left_near;
    logic       left_far;
    logic       right_near;
    logic       right_far;
    logic [1:0] left_sign_class;
    logic [1:0] right_sign_class;
    logic [4:0] sign_context;
    logic       next_value;
    logic [4:0] next_context;
    logic       coefficient_complete;
    logic       next_last;
    logic       can_issue;
    logic       bin_issue;

    // Decode one coefficient for a plane
    function automatic record_t decode(input logic [15:0] coefficient, input logic [3:0] plane);
        logic [15:0] magnitude;
        logic [15:0] mask_at;
        logic [15:0] mask_above;
        logic [15:0] mask_second;
        record_t     result;
        magnitude = coefficient[15] ? (~coefficient + 16'd1) : coefficient;
        mask_at = 16'hFFFF << plane;
        mask_above = mask_at << 1;
        mask_second = mask_at << 2;
        result.negative = coefficient[15];
        result.significant_before = |(magnitude & mask_above);
        result.plane_bit = magnitude[plane];
        result.first_refinement = |(magnitude & mask_above & ~mask_second) & ~|(magnitude & mask_second);
        return result;
    endfunction

    // Count records owed to the queue
    assign records_in_flight = {1'b0, queue_count} + {2'b00, read_pending, 1'b0} + {2'b00, word_valid, 1'b0};

    // Issue a read while the queue can take its two records
    assign issue = fetch_active & (records_in_flight <= 5'd6);
    assign read_enable = issue;
    assign read_address = {fetch_slot, fetch_word};

    // Walk the slot once per plane
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fetch_active <= 1'b0;
            fetch_slot <= 2'd0;
            fetch_word <= 6'd0;
            fetch_plane <= 4'd0;
        end else if (abort) begin
            fetch_active <= 1'b0;
        end else if (start) begin
            fetch_active <= 1'b1;
            fetch_slot <= start_slot;
            fetch_word <= 6'd0;
            fetch_plane <= start_top;
        end else if (issue) begin
            fetch_word <= fetch_word + 6'd1;
            if (fetch_word == 6'd63) begin
                fetch_plane <= fetch_plane - 4'd1;
                if (fetch_plane == 4'd0) begin
                    fetch_active <= 1'b0;
                end
            end
        end
    end

    // Track reads through the macro
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_plane <= 4'd0;
            word_valid <= 1'b0;
            word_plane <= 4'd0;
        end else if (abort) begin
            read_pending <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_pending <= issue;
            read_plane <= fetch_plane;
            word_valid <= read_pending;
            word_plane <= read_plane;
        end
    end

    // Capture the macro output straight into a register, which its late clock-to-output needs
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_data <= 32'd0;
        end else if (read_pending) begin
            word_data <= read_data;
        end
    end

    // Decode both coefficients of the word
    assign decoded_low = decode(word_data[15:0], word_plane);
    assign decoded_high = decode(word_data[31:16], word_plane);

    // Queue records in index order
    assign queue_nonempty = queue_count != 4'd0;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else if (abort) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (word_valid) begin
                queue_tail <= queue_tail + 3'd2;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {2'b00, word_valid, 1'b0} - {3'b000, queue_pop};
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue[entry] <= '0;
            end
        end else if (word_valid) begin
            queue[queue_tail] <= decoded_low;
            queue[queue_tail + 3'd1] <= decoded_high;
        end
    end

    // Let the window run past the last record once nothing more can arrive
    assign stream_exhausted = ~fetch_active & ~read_pending & ~word_valid & ~queue_nonempty;

    // Mask neighbours outside the block; one already coded in this plane counts its plane bit
    assign left_near = (window[1].significant_before | window[1].plane_bit) & (centre_index != 7'd0);
    assign left_far = (window[0].significant_before | window[0].plane_bit) & (centre_index[6:1] != 6'd0);
    assign right_near = window[3].significant_before & (centre_index != 7'd127);
    assign right_far = window[4].significant_before & (centre_index[6:1] != 6'd63);

    // Classify neighbour signs
    assign left_sign_class = left_near ? (window[1].negative ? 2'd2 : 2'd1) : 2'd0;
    assign right_sign_class = right_near ? (window[3].negative ? 2'd2 : 2'd1) : 2'd0;

    always_comb begin
        case ({left_sign_class, right_sign_class})
            4'b0000: sign_context = 5'd16;
            4'b0001: sign_context = 5'd17;
            4'b0010: sign_context = 5'd18;
            4'b0100: sign_context = 5'd19;
            4'b0101: sign_context = 5'd20;
            4'b0110: sign_context = 5'd21;
            4'b1000: sign_context = 5'd22;
            4'b1001: sign_context = 5'd23;
            default: sign_context = 5'd24;
        endcase
    end

    // Choose the centre's next bin
    always_comb begin
        if (sign_pending) begin
            next_value = window[2].negative;
            next_context = sign_context;
            coefficient_complete = 1'b1;
        end else if (!window[2].significant_before) begin
            next_value = window[2].plane_bit;
            next_context = {1'b0, left_near, right_near, left_far, right_far};
            coefficient_complete = ~window[2].plane_bit;
        end else begin
            next_value = window[2].plane_bit;
            next_context = 5'd25 + {2'b00, window[2].first_refinement, left_near | right_near};
            coefficient_complete = 1'b1;
        end
    end

    assign next_last = (centre_plane == 4'd0) & (centre_index == 7'd127) & coefficient_complete;

    // Issue a bin only when the window can move on behind it
    assign can_issue = ~coefficient_complete | queue_nonempty | stream_exhausted;
    assign bin_issue = ~hold & run & ~finished & window_valid[2] & can_issue;

    // Shift on a finished coefficient, or to fill the window
    assign window_shift = bin_issue ? coefficient_complete : (~hold & ~window_valid[2] & queue_nonempty);
    assign queue_pop = window_shift & queue_nonempty;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int position = 0; position < 5; position++) begin
                window[position] <= '0;
            end
            window_valid <= 3'd0;
        end else if (abort || start) begin
            window_valid <= 3'd0;
        end else if (window_shift) begin
            for (int position = 0; position < 4; position++) begin
                window[position] <= window[position + 1];
            end
            window[4] <= queue[queue_head];
            window_valid <= {queue_nonempty, window_valid[4:3]};
        end
    end

    // Follow the centre through the planes
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            centre_index <= 7'd0;
            centre_plane <= 4'd0;
            sign_pending <= 1'b0;
            finished <= 1'b0;
        end else if (start) begin
            centre_index <= 7'd0;
            centre_plane <= start_top;
            sign_pending <= 1'b0;
            finished <= 1'b0;
        end else if (abort) begin
            sign_pending <= 1'b0;
            finished <= 1'b1;
        end else if (bin_issue) begin
            sign_pending <= ~coefficient_complete;
            if (coefficient_complete) begin
                centre_index <= centre_index + 7'd1;
                if (centre_index == 7'd127) begin
                    centre_plane <= centre_plane - 4'd1;
                end
            end
            if (next_last) begin
                finished <= 1'b1;
            end
        end
    end

    // Register the bin for the state read
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bin_valid <= 1'b0;
            bin_value <= 1'b0;
            bin_context <= 5'd0;
            bin_last <= 1'b0;
        end else if (abort) begin
            bin_valid <= 1'b0;
        end else if (!hold) begin
            bin_valid <= bin_issue;
            bin_value <= next_value;
            bin_context <= next_context;
            bin_last <= next_last;
        end
    end

endmodule
