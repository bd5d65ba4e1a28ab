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

    // Context flops
    logic [5:0] context_state [CONTEXTS];
    logic       context_mps [CONTEXTS];

    // State read stage
    logic       read_valid;
    logic       read_value;
    logic [4:0] read_context;
    logic       read_last;
    logic [5:0] read_state;
    logic       read_mps;
    logic [5:0] stored_state;
    logic       stored_mps;
    logic       bypass;

    // Loop registers
    logic [8:0]  range;
    logic [9:0]  bin_count;
    logic [9:0]  bin_count_last;
    logic [10:0] margin;
    logic        stopped;

    // Loop arithmetic
    logic        code_bin;
    logic [1:0]  quarter;
    logic [7:0]  lps_range [4];
    logic [2:0]  lps_shift [4];
    logic [8:0]  lps_range_normal [4];
    logic [8:0]  mps_width [4];
    logic [8:0]  width;
    logic        is_mps;
    logic [8:0]  range_next;
    logic [2:0]  shift;
    logic [5:0]  state_next;
    logic        mps_next;
    logic        cap_reached;
    logic        stop_next;
    logic [10:0] margin_less [7];

    // Read the next bin's state a cycle early
    assign code_bin = read_valid & ~stopped & ~hold;
    assign bypass = code_bin & (bin_context == read_context);

    always_comb begin
        stored_state = 6'd0;
        stored_mps = 1'b0;
        for (int index = 0; index < CONTEXTS; index++) begin
            if (bin_context == index[4:0]) begin
                stored_state = context_state[index];
                stored_mps = context_mps[index];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_value <= 1'b0;
            read_context <= 5'd0;
            read_last <= 1'b0;
            read_state <= 6'd0;
            read_mps <= 1'b0;
        end else if (start) begin
            read_valid <= 1'b0;
        end else if (!hold) begin
            read_valid <= bin_valid;
            read_value <= bin_value;
            read_context <= bin_context;
            read_last <= bin_last;
            read_state <= bypass ? state_next : stored_state;
            read_mps <= bypass ? mps_next : stored_mps;
        end
    end

    // Look up all four quarters by state alone
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            lps_range[q] = RLPS[{read_state, q[1:0]} * 8 +: 8];
            lps_shift[q] = LPS_SHIFT[{read_state, q[1:0]} * 3 +: 3];
            lps_range_normal[q] = 9'({1'b0, lps_range[q]} << lps_shift[q]);
            mps_width[q] = range - {1'b0, lps_range[q]};
        end
    end

    // Select the quarter of the range
    assign quarter = range[7:6];
    assign width = mps_width[quarter];
    assign is_mps = read_value == read_mps;

    // Renormalize an MPS by one shift at most, an LPS by its table shift
    always_comb begin
        if (is_mps) begin
            range_next = width[8] ? width : {width[7:0], 1'b0};
            shift = {2'b00, ~width[8]};
            state_next = NEXT_MPS[read_state * 6 +: 6];
            mps_next = read_mps;
        end else begin
            range_next = lps_range_normal[quarter];
            shift = lps_shift[quarter];
            state_next = NEXT_LPS[read_state * 6 +: 6];
            mps_next = read_mps ^ (read_state == 6'd0);
        end
    end

    // Precompute the margin for every shift, so the late shift only selects
    always_comb begin
        for (int amount = 0; amount < 7; amount++) begin
            margin_less[amount] = margin - 11'(amount);
        end
    end

    // Stop before a bin that could pass the byte cap
    assign cap_reached = (margin[10:3] == 8'd0) & (margin[2:0] < shift);
    assign stop_next = read_last | (bin_count == bin_count_last) | cap_reached;

    // Code one bin
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            range <= 9'd510;
            bin_count <= 10'd0;
            bin_count_last <= 10'd0;
            margin <= 11'd0;
            stopped <= 1'b1;
            done <= 1'b0;
            stop_point <= 10'd0;
        end else if (start) begin
            range <= 9'd510;
            bin_count <= 10'd0;
            bin_count_last <= 10'(budget - 11'd1);
            margin <= {cap, 3'b000} - 11'd15;
            stopped <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (code_bin) begin
                range <= range_next;
                bin_count <= bin_count + 10'd1;
                margin <= margin_less[shift];
                if (stop_next) begin
                    stopped <= 1'b1;
                    done <= 1'b1;
                    stop_point <= bin_count;
                end
            end
        end
    end

    // Write back the coded context, or load and clear between blocks
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int index = 0; index < CONTEXTS; index++) begin
                context_state[index] <= 6'd0;
                context_mps[index] <= 1'b0;
            end
        end else begin
            for (int index = 0; index < CONTEXTS; index++) begin
                if (context_clear) begin
                    context_state[index] <= 6'd0;
                    context_mps[index] <= 1'b0;
                end else if (load_valid && load_word == 3'(index / 4)) begin
                    context_state[index] <= load_data[8 * (index % 4) +: 6];
                    context_mps[index] <= load_data[8 * (index % 4) + 6];
                end else if (code_bin && read_context == index[4:0]) begin
                    context_state[index] <= state_next;
                    context_mps[index] <= mps_next;
                end
            end
        end
    end

    // Pack the word the context store asks for
    always_comb begin
        save_data = 32'd0;
        for (int index = 0; index < CONTEXTS; index++) begin
            if (save_word == 3'(index / 4)) begin
                save_data[8 * (index % 4) +: 8] = {1'b0, context_mps[index], context_state[index]};
            end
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
