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
    output logic [1:0]         high_slot
);

    // A key orders lanes by slots in use, then by index
    typedef logic [5:0] key_t;

    logic [2:0] used_count [8];
    logic [1:0] first_free [8];
    logic [1:0] second_free [8];
    key_t       level0 [8];
    key_t       best1 [4];
    key_t       next1 [4];
    key_t       best2 [2];
    key_t       next2 [2];
    key_t       best;
    key_t       runner_up;

    logic [2:0] best_lane;
    logic [2:0] best_count;
    logic [2:0] other_lane;
    logic [2:0] other_count;
    logic       best_open;
    logic       other_open;
    logic [5:0] best_again;
    logic       take_best_again;
    logic       second_open;

    // Count slots in use and find the lowest free ones
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic [3:0] slots;
            slots = (lane < LANES) ? slot_in_use[4*lane +: 4] : 4'hF;
            used_count[lane] = 3'(slots[0]) + 3'(slots[1]) + 3'(slots[2]) + 3'(slots[3]);
            first_free[lane] = !slots[0] ? 2'd0 : !slots[1] ? 2'd1 : !slots[2] ? 2'd2 : 2'd3;
            second_free[lane] = (!slots[0] && !slots[1]) ? 2'd1 :
                                (!slots[2] && (!slots[0] || !slots[1])) ? 2'd2 : 2'd3;
            level0[lane] = {used_count[lane], 3'(lane)};
        end
    end

    // Find the best and second best lane in a tree of pairs
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            if (level0[2*pair] < level0[2*pair+1]) begin
                best1[pair] = level0[2*pair];
                next1[pair] = level0[2*pair+1];
            end else begin
                best1[pair] = level0[2*pair+1];
                next1[pair] = level0[2*pair];
            end
        end
        for (int pair = 0; pair < 2; pair++) begin
            if (best1[2*pair] < best1[2*pair+1]) begin
                best2[pair] = best1[2*pair];
                next2[pair] = (next1[2*pair] < best1[2*pair+1]) ? next1[2*pair] : best1[2*pair+1];
            end else begin
                best2[pair] = best1[2*pair+1];
                next2[pair] = (next1[2*pair+1] < best1[2*pair]) ? next1[2*pair+1] : best1[2*pair];
            end
        end
        if (best2[0] < best2[1]) begin
            best = best2[0];
            runner_up = (next2[0] < best2[1]) ? next2[0] : best2[1];
        end else begin
            best = best2[1];
            runner_up = (next2[1] < best2[0]) ? next2[1] : best2[0];
        end
    end

    assign best_count = best[5:3];
    assign best_lane = best[2:0];
    assign other_count = runner_up[5:3];
    assign other_lane = runner_up[2:0];
    assign best_open = best_count < 3'd4;
    assign other_open = other_count < 3'd4;

    // Give the best lane to the low row; the high row takes what is left
    assign best_again = {best_count + 3'd1, best_lane};
    assign take_best_again = (best_count + 3'd1 < 3'd4) && (!other_open || best_again < runner_up);
    assign second_open = take_best_again || other_open;

    assign low_granted = low_request && best_open;
    assign low_lane = best_lane;
    assign low_slot = first_free[best_lane];

    always_comb begin
        if (low_request) begin
            high_granted = high_request && best_open && second_open;
            high_lane = take_best_again ? best_lane : other_lane;
            high_slot = take_best_again ? second_free[best_lane] : first_free[other_lane];
        end else begin
            high_granted = high_request && best_open;
            high_lane = best_lane;
            high_slot = first_free[best_lane];
        end
    end

endmodule
