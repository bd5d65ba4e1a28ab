// Arithmetic coder loop

module arith_coder (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        hold,
    input  logic        start,
    input  logic [10:0] budget,
    input  logic [7:0]  cap,
    input  logic        bin_valid,
    input  logic        bin_value,
    input  logic [4:0]  bin_context,
    input  logic        bin_last,
    input  logic        context_clear,
    input  logic        load_valid,
    input  logic [2:0]  load_word,
    input  logic [31:0] load_data,
    input  logic [2:0]  save_word,
    output logic [31:0] save_data,
    output logic        done,
    output logic [9:0]  stop_point,
    output logic        event_valid,
    output logic        event_lps,
    output logic [8:0]  event_width,
    output logic [2:0]  event_shift,
    output logic        event_end
);

    `include "coder_tables.svh"

    // Contexts 29 to 31 are never coded and always hold the initial state
    localparam int CONTEXTS = 29;

    // Context flops, MPS above state
    logic [6:0]  contexts [CONTEXTS];
    logic [6:0]  write_lane [4];
    logic        context_write [CONTEXTS];

    // Contexts padded to 32 for the state read, and the word of four for the save
    logic [6:0]  context_table [32];
    logic [27:0] save_contexts;

    // State read stage
    logic       read_valid;
    logic       read_value;
    logic [4:0] read_context;
    logic       read_last;
    logic [5:0] read_state;
    logic       read_mps;
    logic [31:0] read_ranges;
    logic [11:0] read_shifts;
    logic [6:0] stored;
    logic       bypass;
    logic [5:0] next_read_state;

    // Loop registers
    logic [8:0]  range;
    logic [9:0]  bin_count;
    logic [10:0] margin;
    logic        stopped;

    // Loop arithmetic
    logic        code_bin;
    logic [7:0]  lps_range;
    logic [2:0]  lps_shift;
    logic [8:0]  width;
    logic        is_mps;
    logic [8:0]  range_next;
    logic [2:0]  shift;
    logic [5:0]  state_next;
    logic        mps_next;
    logic        margin_low;
    logic        stop_early;
    logic        stop_after_lps;
    logic        stop_after_mps;
    logic        stop_next;
    logic [10:0] margin_after_lps;
    logic [10:0] margin_after_mps;
    logic [10:0] margin_next;

    // Read the next bin's state a cycle early
    assign code_bin = read_valid & ~stopped & ~hold;
    assign bypass = code_bin & (bin_context == read_context);

    // Select the next bin's context alone
    // The save has a multiplexer of its own, so the store's burst word, which comes from the far side of the
    // chip, does not reach the table lookup below. An indexed read gives a balanced multiplexer tree, where a
    // loop of compares became a chain.
    always_comb begin
        for (int index = 0; index < 32; index++) begin
            context_table[index] = 7'd0;
        end
        for (int index = 0; index < CONTEXTS; index++) begin
            context_table[index] = contexts[index];
        end
    end

    assign stored = context_table[bin_context];

    assign next_read_state = bypass ? state_next : stored[5:0];

    // Register the state with its LPS ranges and shifts for all four quarters, so the loop only selects by the range
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_value <= 1'b0;
            read_context <= 5'd0;
            read_last <= 1'b0;
            read_state <= 6'd0;
            read_mps <= 1'b0;
            read_ranges <= RLPS[31:0];
            read_shifts <= LPS_SHIFT[11:0];
        end else if (start) begin
            read_valid <= 1'b0;
        end else if (!hold) begin
            read_valid <= bin_valid;
            read_value <= bin_value;
            read_context <= bin_context;
            read_last <= bin_last;
            read_state <= next_read_state;
            read_mps <= bypass ? mps_next : stored[6];
            read_ranges <= RLPS[next_read_state * 32 +: 32];
            read_shifts <= LPS_SHIFT[next_read_state * 12 +: 12];
        end
    end

    // Select the LPS range by quarter of the range
    assign lps_range = read_ranges[range[7:6] * 8 +: 8];
    assign lps_shift = read_shifts[range[7:6] * 3 +: 3];
    assign width = range - {1'b0, lps_range};
    assign is_mps = read_value == read_mps;

    // Renormalize an MPS by one shift at most, an LPS by its table shift
    always_comb begin
        if (is_mps) begin
            range_next = width[8] ? width : {width[7:0], 1'b0};
            shift = {2'b00, ~width[8]};
            state_next = NEXT_MPS[read_state * 6 +: 6];
            mps_next = read_mps;
        end else begin
            range_next = 9'({1'b0, lps_range} << lps_shift);
            shift = lps_shift;
            state_next = NEXT_LPS[read_state * 6 +: 6];
            mps_next = read_mps ^ (read_state == 6'd0);
        end
    end

    // Stop before a bin that could pass the byte cap
    // Prepare the stop and the margin for an LPS and for an MPS, so the subtract only picks one late in the cycle.
    assign margin_low = margin[10:3] == 8'd0;
    assign stop_early = read_last | ({1'b0, bin_count} + 11'd1 >= budget);
    assign stop_after_lps = stop_early | (margin_low & (margin[2:0] < lps_shift));
    assign stop_after_mps = stop_early | (margin_low & (margin[2:0] == 3'd0) & ~width[8]);
    assign stop_next = is_mps ? stop_after_mps : stop_after_lps;

    assign margin_after_lps = margin - {8'd0, lps_shift};
    assign margin_after_mps = width[8] ? margin : margin - 11'd1;
    assign margin_next = is_mps ? margin_after_mps : margin_after_lps;

    // Report the last bin's number once coding has stopped
    assign stop_point = bin_count - 10'd1;

    // Code one bin
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            range <= 9'd510;
            bin_count <= 10'd0;
            margin <= 11'd0;
            stopped <= 1'b1;
            done <= 1'b0;
        end else if (start) begin
            range <= 9'd510;
            bin_count <= 10'd0;
            margin <= {cap, 3'b000} - 11'd15;
            stopped <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (code_bin) begin
                range <= range_next;
                bin_count <= bin_count + 10'd1;
                margin <= margin_next;
                if (stop_next) begin
                    stopped <= 1'b1;
                    done <= 1'b1;
                end
            end
        end
    end

    // Share one write value per byte lane: the coded state, a loaded byte or the initial state
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (code_bin) begin
                write_lane[lane] = {mps_next, state_next};
            end else if (context_clear) begin
                write_lane[lane] = 7'd0;
            end else begin
                write_lane[lane] = load_data[8 * lane +: 7];
            end
        end
        for (int index = 0; index < CONTEXTS; index++) begin
            context_write[index] = (code_bin && read_context == index[4:0])
                                 || (load_valid && load_word == 3'(index / 4))
                                 || context_clear;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int index = 0; index < CONTEXTS; index++) begin
                contexts[index] <= 7'd0;
            end
        end else begin
            for (int index = 0; index < CONTEXTS; index++) begin
                if (context_write[index]) begin
                    contexts[index] <= write_lane[index % 4];
                end
            end
        end
    end

    // Pack the word the context store asks for
    always_comb begin
        save_contexts = 28'd0;
        for (int index = 0; index < CONTEXTS; index++) begin
            if (save_word == 3'(index / 4)) begin
                save_contexts[7 * (index % 4) +: 7] = contexts[index];
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            save_data[8 * lane +: 8] = {1'b0, save_contexts[7 * lane +: 7]};
        end
    end

    // Hand the interval update to the low register
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_valid <= 1'b0;
            event_lps <= 1'b0;
            event_width <= 9'd0;
            event_shift <= 3'd0;
            event_end <= 1'b0;
        end else if (!hold) begin
            event_valid <= code_bin;
            event_lps <= ~is_mps;
            event_width <= width;
            event_shift <= shift;
            event_end <= stop_next;
        end
    end

endmodule
