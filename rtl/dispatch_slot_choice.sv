// Lane slot choice

module dispatch_slot_choice #(
    parameter int LANES = 6
) (
    input  logic [4*LANES-1:0] slot_in_use,
    input  logic               low_request,
    input  logic               high_request,
    output logic               low_granted,
    output logic [2:0]         low_lane,
    output logic [1:0]         low_slot,
    output logic               high_granted,
    output logic [2:0]         high_lane,
    output logic [1:0]         high_slot,
    output logic [4*LANES-1:0] low_taken,
    output logic [4*LANES-1:0] high_taken
);

    // Lanes are ordered by slots in use, then by index. Every pair of lanes is compared at once and the
    // choices are kept one-hot, so the slot-in-use loop has no tree of compares and no lane decoder.
    logic [2:0]       used_count [LANES];
    logic [3:0]       first_free [LANES];
    logic [3:0]       second_free [LANES];
    logic [LANES-1:0] lane_open;
    logic [LANES-1:0] again_open;
    logic [LANES-1:0] ahead [LANES];
    logic [LANES-1:0] ahead_again [LANES];
    logic [LANES-1:0] best;
    logic [LANES-1:0] runner_up;
    logic [LANES-1:0] again;
    logic [LANES-1:0] high_choice;
    logic             best_open;
    logic             other_open;
    logic             take_best_again;
    logic             second_open;
    logic             high_again;

    // Count slots in use and mark the lowest free ones
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [3:0] slots;
            slots = slot_in_use[4*lane +: 4];
            used_count[lane] = 3'(slots[0]) + 3'(slots[1]) + 3'(slots[2]) + 3'(slots[3]);
            lane_open[lane] = !(&slots);
            again_open[lane] = used_count[lane] < 3'd3;
            first_free[lane] = !slots[0] ? 4'b0001 : !slots[1] ? 4'b0010 : !slots[2] ? 4'b0100 : 4'b1000;
            second_free[lane] = (!slots[0] && !slots[1]) ? 4'b0010 :
                                (!slots[2] && (!slots[0] || !slots[1])) ? 4'b0100 : 4'b1000;
        end
    end

    // Compare every pair: lane j is ahead of lane i, and ahead of lane i once i has taken one more slot
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int other = 0; other < LANES; other++) begin
                if (other == lane) begin
                    ahead[lane][other] = 1'b0;
                    ahead_again[lane][other] = 1'b0;
                end else if (other < lane) begin
                    ahead[lane][other] = used_count[other] <= used_count[lane];
                    ahead_again[lane][other] = used_count[other] <= used_count[lane] + 3'd1;
                end else begin
                    ahead[lane][other] = used_count[other] < used_count[lane];
                    ahead_again[lane][other] = used_count[other] < used_count[lane] + 3'd1;
                end
            end
        end
    end

    // Pick the best lane, the runner-up, and whether the best stays ahead after taking a slot
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            best[lane] = ahead[lane] == '0;
            runner_up[lane] = ahead[lane] != '0 && (ahead[lane] & (ahead[lane] - 1'b1)) == '0;
            again[lane] = again_open[lane] && ahead_again[lane] == '0;
        end
    end

    assign best_open = |(best & lane_open);
    assign other_open = |(runner_up & lane_open);
    assign take_best_again = |(best & again);
    assign second_open = take_best_again || other_open;

    // Give the best lane to the low row; the high row takes what is left
    assign low_granted = low_request && best_open;
    assign high_again = low_request && take_best_again;

    always_comb begin
        if (low_request) begin
            high_granted = high_request && best_open && second_open;
            high_choice = take_best_again ? best : runner_up;
        end else begin
            high_granted = high_request && best_open;
            high_choice = best;
        end
    end

    // Mark the slots taken in this cycle
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            low_taken[4*lane +: 4] = (low_granted && best[lane]) ? first_free[lane] : 4'b0000;
            high_taken[4*lane +: 4] = !(high_granted && high_choice[lane]) ? 4'b0000 :
                                      high_again ? second_free[lane] : first_free[lane];
        end
    end

    // Encode the choices for the rows
    always_comb begin
        low_lane = '0;
        low_slot = '0;
        high_lane = '0;
        high_slot = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (best[lane]) begin
                low_lane = 3'(lane);
                low_slot = slot_number(first_free[lane]);
            end
            if (high_choice[lane]) begin
                high_lane = 3'(lane);
                high_slot = slot_number(high_again ? second_free[lane] : first_free[lane]);
            end
        end
    end

    function automatic logic [1:0] slot_number(input logic [3:0] slot);
        slot_number = {slot[3] || slot[2], slot[3] || slot[1]};
    endfunction

endmodule
