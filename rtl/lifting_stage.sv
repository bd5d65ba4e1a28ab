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
    logic signed [15:0]    sample;
    logic                  at_end;
    logic                  predict;
    logic [INDEX_BITS-2:0] index;

    logic signed [15:0] neighbour;
    logic signed [16:0] neighbour_sum;
    logic signed [16:0] high_value;

    // Predict stage results
    logic                  high_valid;
    logic                  high_event;
    logic [1:0]            high_kind;
    logic signed [16:0]    high;
    logic signed [15:0]    high_even;
    logic                  high_first;
    logic [INDEX_BITS-2:0] high_index;

    logic signed [15:0] previous_high;
    logic signed [15:0] high_before;
    logic signed [19:0] low_sum;

    // Predict when the even sample after the pair arrives, or at the mirrored end
    assign sample = in_data;
    assign at_end = in_index == INDEX_BITS'(LENGTH - 1);
    assign predict = in_valid && ((!in_index[0] && in_index != '0) || at_end);
    assign index = at_end ? in_index[INDEX_BITS-1:1] : in_index[INDEX_BITS-1:1] - 1'b1;
    assign neighbour = at_end ? even_sample : sample;
    assign neighbour_sum = 17'(even_sample) + 17'(neighbour);
    assign high_value = (at_end ? 17'(sample) : 17'(odd_sample)) - (neighbour_sum >>> 1);

    // Register the high value with its even sample, since the update takes a cycle of its own
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            even_sample <= '0;
            odd_sample <= '0;
            high_valid <= 1'b0;
            high_event <= 1'b0;
            high_kind <= '0;
            high <= '0;
            high_even <= '0;
            high_first <= 1'b0;
            high_index <= '0;
        end else begin
            if (in_valid) begin
                if (in_index[0]) begin
                    odd_sample <= sample;
                end else begin
                    even_sample <= sample;
                end
            end
            high_valid <= predict;
            high_event <= in_event;
            if (predict) begin
                high <= high_value;
                high_even <= even_sample;
                high_first <= index == '0;
                high_index <= index;
            end
            if (in_event) begin
                high_kind <= in_kind;
            end
        end
    end

    // Update with the high values on both sides, mirrored at the start
    // The sum carries the even sample as 4 * even + 2, which leaves the rounding of the shift unchanged.
    assign high_before = high_first ? 16'(high) : previous_high;
    assign low_sum = {{2{high_even[15]}}, high_even, 2'b10} + 20'(high_before) + 20'(high);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            previous_high <= '0;
            out_valid <= 1'b0;
            out_event <= 1'b0;
            out_kind <= '0;
            out_low <= '0;
            out_high <= '0;
            out_index <= '0;
        end else begin
            out_valid <= high_valid;
            out_event <= high_event;
            if (high_valid) begin
                previous_high <= 16'(high);
                out_low <= low_sum[17:2];
                out_high <= 16'(high);
                out_index <= high_index;
            end
            if (high_event) begin
                out_kind <= high_kind;
            end
        end
    end

endmodule
