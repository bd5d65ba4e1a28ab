// Horizontal wavelet levels

module wavelet_h (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        row_valid,
    input  logic [1:0]  row_kind,
    input  logic [15:0] row_data,
    input  logic        row_first,
    input  logic        row_last,

    output logic        coef_valid,
    output logic [1:0]  coef_kind,
    output logic [2:0]  coef_block,
    output logic [6:0]  coef_index,
    output logic [15:0] coef_data
);

    localparam logic [1:0] KIND_COEFFICIENT = 2'd0;
    localparam int QUEUE_WIDTH = 18;

    logic [9:0] column_next;
    logic [9:0] column;
    logic       take_column;
    logic       take_event;

    // Row item with its column number, registered ahead of the first level
    logic       sample_valid;
    logic       sample_event;
    logic [1:0] sample_kind;
    logic [15:0] sample_data;
    logic [9:0] sample_index;

    logic       level_1_valid;
    logic       level_1_event;
    logic [1:0] level_1_kind;
    logic [15:0] level_1_low;
    logic [15:0] level_1_high;
    logic [8:0] level_1_index;

    logic       level_2_valid;
    logic       level_2_event;
    logic [1:0] level_2_kind;
    logic [15:0] level_2_low;
    logic [15:0] level_2_high;
    logic [7:0] level_2_index;

    logic       level_3_valid;
    logic       level_3_event;
    logic [1:0] level_3_kind;
    logic [15:0] level_3_low;
    logic [15:0] level_3_high;
    logic [6:0] level_3_index;

    // Band queues in order of priority: L3, H3, H2, H1
    // A band's coefficients leave in index order, so counters at the output give block and index.
    logic [3:0]             queue_push;
    logic [QUEUE_WIDTH-1:0] queue_in [4];
    logic [3:0]             queue_pop;
    logic [QUEUE_WIDTH-1:0] queue_out [4];
    logic [3:0]             queue_empty;
    logic [3:0]             queue_full;
    logic [6:0]             low_3_count;
    logic [6:0]             high_3_count;
    logic [7:0]             high_2_count;
    logic [8:0]             high_1_count;

    // Frame events behind the coefficients
    logic [3:0] event_kinds;
    logic [2:0] event_count;
    logic       event_push;
    logic       event_pop;

    // Number the spans between events so that a coefficient never passes an older event
    logic [1:0] level_1_epoch;
    logic [1:0] level_2_epoch;
    logic [1:0] level_3_epoch;
    logic [1:0] send_epoch;
    logic [3:0] queue_ready;

    // Number the columns of the row
    assign take_column = row_valid && row_kind == KIND_COEFFICIENT;
    assign take_event = row_valid && row_kind != KIND_COEFFICIENT;
    assign column = row_first ? 10'd0 : column_next;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            column_next <= '0;
        end else if (take_event) begin
            column_next <= '0;
        end else if (take_column) begin
            column_next <= column + 10'd1;
        end
    end

    // Register the item, so the column number does not lengthen the first predict
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
            sample_event <= 1'b0;
            sample_kind <= '0;
            sample_data <= '0;
            sample_index <= '0;
        end else begin
            sample_valid <= take_column;
            sample_event <= take_event;
            if (row_valid) begin
                sample_kind <= row_kind;
                sample_data <= row_data;
                sample_index <= column;
            end
        end
    end

    // Lift three levels
    lifting_stage #(
        .LENGTH (1024)
    ) u_level_1 (
        .clock     (clock),
        .reset_n   (reset_n),
        .in_valid  (sample_valid),
        .in_event  (sample_event),
        .in_kind   (sample_kind),
        .in_data   (sample_data),
        .in_index  (sample_index),
        .out_valid (level_1_valid),
        .out_event (level_1_event),
        .out_kind  (level_1_kind),
        .out_low   (level_1_low),
        .out_high  (level_1_high),
        .out_index (level_1_index)
    );

    lifting_stage #(
        .LENGTH (512)
    ) u_level_2 (
        .clock     (clock),
        .reset_n   (reset_n),
        .in_valid  (level_1_valid),
        .in_event  (level_1_event),
        .in_kind   (level_1_kind),
        .in_data   (level_1_low),
        .in_index  (level_1_index),
        .out_valid (level_2_valid),
        .out_event (level_2_event),
        .out_kind  (level_2_kind),
        .out_low   (level_2_low),
        .out_high  (level_2_high),
        .out_index (level_2_index)
    );

    lifting_stage #(
        .LENGTH (256)
    ) u_level_3 (
        .clock     (clock),
        .reset_n   (reset_n),
        .in_valid  (level_2_valid),
        .in_event  (level_2_event),
        .in_kind   (level_2_kind),
        .in_data   (level_2_low),
        .in_index  (level_2_index),
        .out_valid (level_3_valid),
        .out_event (level_3_event),
        .out_kind  (level_3_kind),
        .out_low   (level_3_low),
        .out_high  (level_3_high),
        .out_index (level_3_index)
    );

    // Queue each band with its block and index
    assign queue_push = {level_1_valid, level_2_valid, level_3_valid, level_3_valid};
    assign queue_in[0] = {level_3_epoch, level_3_low};
    assign queue_in[1] = {level_3_epoch, level_3_high};
    assign queue_in[2] = {level_2_epoch, level_2_high};
    assign queue_in[3] = {level_1_epoch, level_1_high};

    for (genvar band = 0; band < 4; band++) begin : g_band
        band_queue #(
            .WIDTH (QUEUE_WIDTH),
            .DEPTH (band == 3 ? 4 : 2)
        ) u_queue (
            .clock     (clock),
            .reset_n   (reset_n),
            .push      (queue_push[band]),
            .push_data (queue_in[band]),
            .pop       (queue_pop[band]),
            .pop_data  (queue_out[band]),
            .empty     (queue_empty[band]),
            .full      (queue_full[band])
        );
    end

    // Pop the first band in priority order whose head is not behind an event still waiting
    always_comb begin
        queue_pop = '0;
        for (int band = 3; band >= 0; band--) begin
            queue_ready[band] = !queue_empty[band] && queue_out[band][17:16] == send_epoch;
            if (queue_ready[band]) begin
                queue_pop = 4'(1 << band);
            end
        end
    end

    // Keep the events until every coefficient before them has gone
    assign event_push = level_3_event;
    assign event_pop = event_count != 3'd0 && queue_ready == 4'h0;

    // Count the events that have left each level
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            level_1_epoch <= '0;
            level_2_epoch <= '0;
            level_3_epoch <= '0;
            send_epoch <= '0;
        end else begin
            if (level_1_event) begin
                level_1_epoch <= level_1_epoch + 2'd1;
            end
            if (level_2_event) begin
                level_2_epoch <= level_2_epoch + 2'd1;
            end
            if (level_3_event) begin
                level_3_epoch <= level_3_epoch + 2'd1;
            end
            if (event_pop) begin
                send_epoch <= send_epoch + 2'd1;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_kinds <= '0;
            event_count <= '0;
        end else begin
            if (event_pop) begin
                event_kinds <= {1'b0, event_kinds[3:1]};
            end
            if (event_push && event_count != 3'd4) begin
                event_kinds[2'(event_count - 3'(event_pop))] <= level_3_kind[1];
            end
            event_count <= event_count + 3'(event_push && event_count != 3'd4) - 3'(event_pop);
        end
    end

    // Count the coefficients sent from each band, from zero after every event
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            low_3_count <= '0;
            high_3_count <= '0;
            high_2_count <= '0;
            high_1_count <= '0;
        end else if (event_pop) begin
            low_3_count <= '0;
            high_3_count <= '0;
            high_2_count <= '0;
            high_1_count <= '0;
        end else begin
            if (queue_pop[0]) begin
                low_3_count <= low_3_count + 7'd1;
            end
            if (queue_pop[1]) begin
                high_3_count <= high_3_count + 7'd1;
            end
            if (queue_pop[2]) begin
                high_2_count <= high_2_count + 8'd1;
            end
            if (queue_pop[3]) begin
                high_1_count <= high_1_count + 9'd1;
            end
        end
    end

    // Send one coefficient or event a cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            coef_valid <= 1'b0;
            coef_kind <= KIND_COEFFICIENT;
            coef_block <= '0;
            coef_index <= '0;
            coef_data <= '0;
        end else begin
            coef_valid <= 1'b0;
            coef_kind <= KIND_COEFFICIENT;
            if (queue_pop[0]) begin
                coef_valid <= 1'b1;
                coef_block <= 3'd0;
                coef_index <= low_3_count;
                coef_data <= queue_out[0][15:0];
            end else if (queue_pop[1]) begin
                coef_valid <= 1'b1;
                coef_block <= 3'd1;
                coef_index <= high_3_count;
                coef_data <= queue_out[1][15:0];
            end else if (queue_pop[2]) begin
                coef_valid <= 1'b1;
                coef_block <= {2'd1, high_2_count[7]};
                coef_index <= high_2_count[6:0];
                coef_data <= queue_out[2][15:0];
            end else if (queue_pop[3]) begin
                coef_valid <= 1'b1;
                coef_block <= {1'b1, high_1_count[8:7]};
                coef_index <= high_1_count[6:0];
                coef_data <= queue_out[3][15:0];
            end
            if (event_pop) begin
                coef_valid <= 1'b1;
                coef_kind <= event_kinds[0] ? 2'd3 : 2'd1;
            end
        end
    end

endmodule
