// Low register and carry resolution

module byte_former (
    input  logic       clock,
    input  logic       reset_n,
    input  logic       hold,
    input  logic       event_valid,
    input  logic       event_lps,
    input  logic [8:0] event_width,
    input  logic [2:0] event_shift,
    input  logic       event_end,
    input  logic       empty_end,
    output logic       idle,
    output logic       token_push,
    output logic       token_has_first,
    output logic [7:0] token_first,
    output logic       token_fill,
    output logic [7:0] token_count,
    output logic       token_end
);

    // Low register: fresh bits above a 9-bit window, the rest already handed on as bytes
    logic [8:0]  low_window;
    logic [6:0]  fresh;
    logic [2:0]  fresh_count;
    logic [1:0]  flush_step;

    // Bin update
    logic [9:0]  sum;
    logic        fresh_full;
    logic        carry_out;
    logic [6:0]  fresh_carried;
    logic [21:0] shifted;
    logic [12:0] fresh_long;
    logic [3:0]  fresh_long_count;
    logic [7:0]  formed_byte;
    logic [6:0]  fresh_next;
    logic [2:0]  fresh_count_next;
    logic [15:0] remainder;

    // Formed bytes, one a cycle at most, with a carry into the bytes before them
    logic        formed_carry;
    logic        formed_valid;
    logic [7:0]  formed_value;
    logic        formed_end;

    // Held bytes: the cache byte and a run of 0xFF bytes behind it
    logic        cache_valid;
    logic [7:0]  cache;
    logic [7:0]  run;
    logic [7:0]  cache_carried;
    logic [7:0]  run_carried;
    logic        carried_out;
    logic        resolved;

    assign idle = ~event_valid & (flush_step == 2'd0);

    // Add the LPS width and take the carry into the fresh bits
    assign sum = {1'b0, low_window} + (event_lps ? {1'b0, event_width} : 10'd0);
    assign fresh_full = fresh == 7'((8'd1 << fresh_count) - 8'd1);
    assign carry_out = sum[9] & fresh_full;
    assign fresh_carried = sum[9] ? (fresh_full ? 7'd0 : fresh + 7'd1) : fresh;

    // Shift fresh bits and window together
    assign shifted = {6'd0, fresh_carried, sum[8:0]} << event_shift;
    assign fresh_long = shifted[21:9];
    assign fresh_long_count = {1'b0, fresh_count} + {1'b0, event_shift};

    // Take a byte off the top once eight fresh bits are there
    always_comb begin
        formed_byte = 8'(fresh_long >> (fresh_long_count - 4'd8));
        if (fresh_long_count >= 4'd8) begin
            fresh_next = 7'(fresh_long & ((13'd1 << (fresh_long_count - 4'd8)) - 13'd1));
            fresh_count_next = 3'(fresh_long_count - 4'd8);
        end else begin
            fresh_next = fresh_long[6:0];
            fresh_count_next = fresh_long_count[2:0];
        end
    end

    // Left-align the last 9 to 16 bits for the flush
    assign remainder = 16'({fresh, low_window} << (3'd7 - fresh_count));

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            low_window <= 9'd0;
            fresh <= 7'd0;
            fresh_count <= 3'd0;
            flush_step <= 2'd0;
            formed_carry <= 1'b0;
            formed_valid <= 1'b0;
            formed_value <= 8'd0;
            formed_end <= 1'b0;
        end else if (!hold) begin
            formed_carry <= 1'b0;
            formed_valid <= 1'b0;
            formed_end <= 1'b0;
            case (flush_step)
                2'd1: begin
                    formed_valid <= 1'b1;
                    formed_value <= remainder[15:8];
                    flush_step <= 2'd2;
                end
                2'd2: begin
                    formed_valid <= 1'b1;
                    formed_value <= remainder[7:0];
                    flush_step <= 2'd3;
                end
                2'd3: begin
                    formed_end <= 1'b1;
                    flush_step <= 2'd0;
                    low_window <= 9'd0;
                    fresh <= 7'd0;
                    fresh_count <= 3'd0;
                end
                default: begin
                    if (event_valid) begin
                        low_window <= shifted[8:0];
                        fresh <= fresh_next;
                        fresh_count <= fresh_count_next;
                        formed_carry <= carry_out;
                        formed_valid <= fresh_long_count >= 4'd8;
                        formed_value <= formed_byte;
                        if (event_end) begin
                            flush_step <= 2'd1;
                        end
                    end else if (empty_end) begin
                        formed_end <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Resolve a carry: the cache byte takes it, and the 0xFF run behind it turns to zeros
    always_comb begin
        carried_out = 1'b0;
        cache_carried = cache;
        run_carried = run;
        if (formed_carry) begin
            if (run != 8'd0) begin
                carried_out = 1'b1;
                cache_carried = 8'd0;
                run_carried = 8'd0;
            end else begin
                cache_carried = cache + 8'd1;
            end
        end
    end

    // Pass on every byte that no later carry can reach
    always_comb begin
        resolved = 1'b0;
        token_has_first = 1'b1;
        token_first = cache_carried;
        token_fill = 1'b1;
        token_count = run_carried;
        token_end = 1'b0;
        if (formed_end) begin
            resolved = 1'b1;
            token_has_first = cache_valid;
            token_first = cache;
            token_count = run;
            token_end = 1'b1;
        end else if (carried_out) begin
            token_first = cache + 8'd1;
            token_fill = 1'b0;
            resolved = 1'b1;
            if (formed_valid && formed_value != 8'hFF) begin
                token_count = run;
            end else begin
                token_count = run - 8'd1;
            end
        end else if (formed_valid && cache_valid && formed_value != 8'hFF) begin
            resolved = 1'b1;
        end
    end

    assign token_push = resolved & ~hold;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cache_valid <= 1'b0;
            cache <= 8'd0;
            run <= 8'd0;
        end else if (!hold) begin
            if (formed_end) begin
                cache_valid <= 1'b0;
                run <= 8'd0;
            end else if (formed_valid) begin
                if (!cache_valid || formed_value != 8'hFF) begin
                    cache_valid <= 1'b1;
                    cache <= formed_value;
                    run <= 8'd0;
                end else begin
                    cache <= cache_carried;
                    run <= run_carried + 8'd1;
                end
            end else begin
                cache <= cache_carried;
                run <= run_carried;
            end
        end
    end

endmodule
