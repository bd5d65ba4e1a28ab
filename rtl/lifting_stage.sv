// One 5/3 lifting level

module lifting_stage #(
    parameter int LENGTH = 1024,
    parameter int INDEX_BITS = $clog2(LENGTH)
) (
    input  logic                  clock,
    input  logic                  reset_n,

    input  logic                  in_valid,
    input  logic                  in_event,
    input  logic [1:0]            in_kind,
    input  logic [15:0]           in_data,
    input  logic [INDEX_BITS-1:0] in_index,

    output logic                  out_valid,
    output logic                  out_event,
    output logic [1:0]            out_kind,
    output logic [15:0]           out_low,
    output logic [15:0]           out_high,
    output logic [INDEX_BITS-2:0] out_index
);

    logic signed [15:0]    even_sample;
    logic signed [15:0]    odd_sample;
    logic signed [15:0]    previous_high;
    logic signed [15:0]    sample;
    logic                  at_end;
    logic                  predict;
    logic [INDEX_BITS-2:0] index;

    logic signed [16:0] neighbour_sum;
    logic signed [16:0] high_value;
    logic signed [15:0] high_before;
    logic signed [17:0] update_sum;
    logic signed [17:0] low_value;

    // Predict when the even sample after the pair arrives, or at the mirrored end
    assign sample = in_data;
    assign at_end = in_index == INDEX_BITS'(LENGTH - 1);
    assign predict = in_valid && ((!in_index[0] && in_index != '0) || at_end);
    assign index = at_end ? in_index[INDEX_BITS-1:1] : in_index[INDEX_BITS-1:1] - 1'b1;
    assign neighbour_sum = at_end ? 17'(even_sample) <<< 1 : 17'(even_sample) + 17'(sample);
    assign high_value = (at_end ? 17'(sample) : 17'(odd_sample)) - (neighbour_sum >>> 1);

    // Update with the high values on both sides, mirrored at the start
    assign high_before = index == '0 ? 16'(high_value) : previous_high;
    assign update_sum = 18'(high_before) + 18'(high_value) + 18'sd2;
    assign low_value = 18'(even_sample) + (update_sum >>> 2);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            even_sample <= '0;
            odd_sample <= '0;
            previous_high <= '0;
            out_valid <= 1'b0;
            out_event <= 1'b0;
            out_kind <= '0;
            out_low <= '0;
            out_high <= '0;
            out_index <= '0;
        end else begin
            if (in_valid) begin
                if (in_index[0]) begin
                    odd_sample <= sample;
                end else begin
                    even_sample <= sample;
                end
            end
            out_valid <= predict;
            out_event <= in_event;
            if (predict) begin
                previous_high <= 16'(high_value);
                out_low <= 16'(low_value);
                out_high <= 16'(high_value);
                out_index <= index;
            end
            if (in_event) begin
                out_kind <= in_kind;
            end
        end
    end

endmodule
