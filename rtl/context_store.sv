// Context store

module context_store #(
    parameter int LANES = 6
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    shift,

    // lane requests
    input  logic [LANES-1:0]        context_request,
    input  logic [LANES-1:0]        context_save,
    input  logic [4*LANES-1:0]      context_position,
    input  logic [6*LANES-1:0]      context_sequence,
    input  logic [32*LANES-1:0]     context_write_data,
    output logic [LANES-1:0]        context_grant,
    output logic [2:0]              context_word,
    output logic [LANES-1:0]        context_read_valid,
    output logic [31:0]             context_read_data,

    // saves completed at each position
    output logic [6*16-1:0]         saved_count
);

    localparam int REQUESTERS = LANES;

    // A burst takes ten steps: eight accesses and the two cycles that a load
    // needs to return its last word, so context_word never serves two bursts.
    localparam logic [3:0] LAST_STEP = 4'd9;

    logic [LANES-1:0] request_seen;
    logic           burst_active;
    logic [3:0]     step;
    logic           burst_save;
    logic [2:0]     owner;
    logic [3:0]     burst_position;
    logic           burst_parity;
    logic [2:0]     last_owner;

    logic           arbiter_free;
    logic           winner_found;
    logic [2:0]     winner;
    logic [3:0]     winner_position;

    logic [3:0]     step_next;
    logic           active_next;
    logic           save_next;
    logic [2:0]     owner_next;

    logic           memory_enable;
    logic           memory_write;
    logic [2:0]     memory_word;
    logic           memory_half;
    logic [7:0]     memory_address;
    logic [31:0]    memory_read_data;
    logic [31:0]    write_word;

    logic           save_done;

    // Register the requests
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            request_seen <= '0;
        end else begin
            request_seen <= context_request;
        end
    end

    // Pick the next requester after the last one served
    always_comb begin
        winner_found = 1'b0;
        winner = '0;
        for (int offset = REQUESTERS; offset >= 1; offset--) begin
            logic [2:0] candidate;
            candidate = 3'((int'(last_owner) + offset) % REQUESTERS);
            if (request_seen[candidate]) begin
                winner_found = 1'b1;
                winner = candidate;
            end
        end
    end

    assign arbiter_free = !burst_active || (step == LAST_STEP);
    assign winner_position = context_position[4*winner +: 4];

    // Step through the burst
    always_comb begin
        active_next = burst_active;
        step_next = step;
        save_next = burst_save;
        owner_next = owner;
        if (arbiter_free && winner_found) begin
            active_next = 1'b1;
            step_next = '0;
            save_next = context_save[winner];
            owner_next = winner;
        end else if (burst_active && step == LAST_STEP) begin
            active_next = 1'b0;
        end else if (burst_active) begin
            step_next = step + 4'd1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            burst_active <= 1'b0;
            step <= '0;
            burst_save <= 1'b0;
            owner <= '0;
            last_owner <= 3'(LANES - 1);
        end else begin
            burst_active <= active_next;
            step <= step_next;
            burst_save <= save_next;
            owner <= owner_next;
            if (arbiter_free && winner_found) begin
                last_owner <= winner;
            end
        end
    end

    // Latch the burst address at the grant
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            burst_position <= '0;
            burst_parity <= 1'b0;
        end else if (arbiter_free && winner_found) begin
            burst_position <= winner_position;
            burst_parity <= context_sequence[6*winner];
        end
    end

    // Drive the grant, word and read valid from registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            context_grant <= '0;
            context_word <= '0;
            context_read_valid <= '0;
        end else begin
            context_grant <= '0;
            if (arbiter_free && winner_found) begin
                context_grant[winner] <= 1'b1;
            end
            context_read_valid <= '0;
            if (save_next) begin
                context_word <= step_next[2:0];
            end else begin
                context_word <= step_next[2:0] - 3'd2;
                if (active_next && step_next >= 4'd2) begin
                    context_read_valid[owner_next] <= 1'b1;
                end
            end
        end
    end

    // Capture the save word one cycle ahead of its write
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_word <= '0;
        end else if (burst_active && burst_save && step <= 4'd7) begin
            write_word <= context_write_data[32*owner +: 32];
        end
    end

    // Loads read in steps 0 to 7 from the half before, saves write in steps 1 to 8
    assign memory_half = burst_save ? burst_parity : ~burst_parity;
    assign memory_word = burst_save ? 3'(step - 4'd1) : step[2:0];
    assign memory_write = burst_save;
    assign memory_enable = burst_active && (burst_save ? (step >= 4'd1 && step <= 4'd8) : (step <= 4'd7));
    assign memory_address = {memory_half, burst_position, memory_word};

    sram_1p_256x32 u_memory (
        .clock      (clock),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (write_word),
        .read_data  (memory_read_data),
        .shift      (shift)
    );

    // Register the loaded word straight from the macro
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            context_read_data <= '0;
        end else if (burst_active && !burst_save && step >= 4'd1 && step <= 4'd8) begin
            context_read_data <= memory_read_data;
        end
    end

    // Count the save once its last word is written
    assign save_done = burst_active && burst_save && (step == 4'd8);

    // Each count is written through a constant select, as in wavelet_v, so that
    // the design simulates alike as written and as Yosys reads it.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            saved_count <= '0;
        end else if (save_done) begin
            for (int position = 0; position < 16; position++) begin
                if (burst_position == 4'(position)) begin
                    saved_count[6*position +: 6] <= saved_count[6*position +: 6] + 6'd1;
                end
            end
        end
    end

endmodule
