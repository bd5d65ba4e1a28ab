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

    // Low register: 16 bits of the coded string from the first byte not yet formed, with the
    // 9-bit interval starting offset bits below its top
    logic [15:0] low;
    logic [2:0]  offset;
    logic [1:0]  flush_step;

    // Bin update
    logic [15:0] placed;
    logic [16:0] sum;
    logic [3:0]  offset_next;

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

    // Place the LPS width under the interval's offset and add; a carry leaves the top
    assign placed = event_lps ? 16'({7'd0, event_width} << (3'd7 - offset)) : 16'd0;
    assign sum = {1'b0, low} + {1'b0, placed};
    assign offset_next = {1'b0, offset} + {1'b0, event_shift};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            low <= 16'd0;
            offset <= 3'd0;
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
                    formed_value <= low[15:8];
                    flush_step <= 2'd2;
                end
                2'd2: begin
                    formed_valid <= 1'b1;
                    formed_value <= low[7:0];
                    flush_step <= 2'd3;
                end
                2'd3: begin
                    formed_end <= 1'b1;
                    flush_step <= 2'd0;
                    low <= 16'd0;
                    offset <= 3'd0;
                end
                default: begin
                    if (event_valid) begin
                        formed_carry <= sum[16];
                        formed_value <= sum[15:8];
                        // Hand on the top byte once the interval has moved past it
                        if (offset_next[3]) begin
                            formed_valid <= 1'b1;
                            low <= {sum[7:0], 8'd0};
                        end else begin
                            low <= sum[15:0];
                        end
                        offset <= offset_next[2:0];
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

    // Resolve a carry: the cache byte takes it, and the 0xFF run behind it turns to zeros.
    // A carry never passes the first byte, since L + R never exceeds 2**(9 + n).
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
