// Variance-stabilizing transform

module stabilizer (
    input  logic         clock,
    input  logic         reset_n,

    input  logic [11:0]  offset,
    input  logic [11:0]  gain,
    input  logic [15:0]  recip,
    input  logic [395:0] table_values,

    input  logic         in_stream_valid,
    input  logic [1:0]   in_stream_kind,
    input  logic [11:0]  in_stream_data,
    input  logic [10:0]  in_stream_line,
    input  logic         in_stream_line_start,
    input  logic         in_stream_line_end,
    input  logic         in_stream_last_line,

    output logic         out_stream_valid,
    output logic [1:0]   out_stream_kind,
    output logic [11:0]  out_stream_data,
    output logic [10:0]  out_stream_line,
    output logic         out_stream_line_start,
    output logic         out_stream_line_end,
    output logic         out_stream_last_line
);

    localparam int STAGES = 6;
    localparam int SIDE_WIDTH = 16;

    logic [STAGES-1:0]     valid;
    logic [STAGES-2:0]     pixel;
    logic [SIDE_WIDTH-1:0] side [STAGES];

    logic [11:0] offset_removed;
    logic [11:0] offset_level;
    logic [23:0] gain_product;
    logic [11:0] gained;

    logic [4:0]  segment;
    logic [4:0]  even_index;
    logic [11:0] even_entry;
    logic [11:0] odd_entry;
    logic [11:0] table_low;
    logic [11:0] table_high;
    logic [11:0] lower_entry;
    logic [11:0] upper_entry;
    logic [6:0]  entry_fraction;
    logic [11:0] table_base;
    logic [18:0] lower_scaled;
    logic [18:0] upper_scaled;

    logic [19:0] step_scaled;
    logic [13:0] interpolated;
    logic [11:0] transformed;

    logic [27:0] recip_product;

    // Carry the stream fields beside the arithmetic
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid <= '0;
            pixel <= '0;
            for (int i = 0; i < STAGES; i++) begin
                side[i] <= '0;
            end
        end else begin
            valid <= {valid[STAGES-2:0], in_stream_valid};
            pixel <= {pixel[STAGES-3:0], in_stream_valid && in_stream_kind == 2'd0};
            if (in_stream_valid) begin
                side[0] <= {in_stream_kind, in_stream_line, in_stream_line_start, in_stream_line_end, in_stream_last_line};
            end
            for (int i = 1; i < STAGES; i++) begin
                if (valid[i-1]) begin
                    side[i] <= side[i-1];
                end
            end
        end
    end

    // Subtract the offset
    assign offset_removed = in_stream_data > offset ? in_stream_data - offset : 12'd0;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            offset_level <= '0;
        end else if (in_stream_valid) begin
            offset_level <= offset_removed;
        end
    end

    // Apply the gain
    assign gain_product = offset_level * gain;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gained <= '0;
        end else if (valid[0]) begin
            gained <= |gain_product[23:22] ? 12'd4095 : gain_product[21:10];
        end
    end

    // Look up the two table entries around the sample
    // Entries k and k+1 are always one even and one odd entry, so two half-size multiplexers serve both.
    assign segment = gained[11:7];
    assign even_index = segment[4:1] + {3'd0, segment[0]};

    always_comb begin
        even_entry = table_values[11:0];
        odd_entry = table_values[23:12];
        for (int j = 0; j <= 16; j++) begin
            if (5'(j) == even_index) begin
                even_entry = table_values[24 * j +: 12];
            end
        end
        for (int j = 0; j < 16; j++) begin
            if (4'(j) == segment[4:1]) begin
                odd_entry = table_values[24 * j + 12 +: 12];
            end
        end
    end

    assign table_low = segment[0] ? odd_entry : even_entry;
    assign table_high = segment[0] ? even_entry : odd_entry;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lower_entry <= '0;
            upper_entry <= '0;
            entry_fraction <= '0;
        end else if (pixel[1]) begin
            lower_entry <= table_low;
            upper_entry <= table_high;
            entry_fraction <= gained[6:0];
        end
    end

    // Scale both entries by the fraction
    // The difference of the two products is the step times the fraction, so no subtract sits before a multiply.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            table_base <= '0;
            lower_scaled <= '0;
            upper_scaled <= '0;
        end else if (pixel[2]) begin
            table_base <= lower_entry;
            lower_scaled <= lower_entry * entry_fraction;
            upper_scaled <= upper_entry * entry_fraction;
        end
    end

    // Interpolate and limit to 0 to 4,095
    assign step_scaled = {1'b0, upper_scaled} - {1'b0, lower_scaled};
    assign interpolated = $signed({2'b00, table_base}) + $signed(step_scaled[19:7]);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            transformed <= '0;
        end else if (pixel[3]) begin
            if (interpolated[13]) begin
                transformed <= '0;
            end else if (interpolated[12]) begin
                transformed <= 12'd4095;
            end else begin
                transformed <= interpolated[11:0];
            end
        end
    end

    // Quantize by the reciprocal step, which cannot pass 4,095 after the shift
    assign recip_product = transformed * recip;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_stream_data <= '0;
        end else if (pixel[4]) begin
            out_stream_data <= recip_product[27:16];
        end
    end

    assign out_stream_valid = valid[STAGES-1];
    assign {out_stream_kind, out_stream_line, out_stream_line_start, out_stream_line_end, out_stream_last_line} = side[STAGES-1];

endmodule
