// ============================================================================
// demap_tracker.sv  Ring decision and delayed LMS ring tracking
// ============================================================================

module demap_tracker (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             lead_valid,
    input  logic             lead_first,
    input  logic             lead_restart,
    input  logic [2:0]       lead_constellation,
    input  logic [7:0]       lead_gain_radius,
    input  logic [7:0]       lead_gain_phase,
    input  logic [15:0]      lead_noise,
    input  logic [12:0]      in_amplitude,
    input  logic [11:0]      in_phase,

    // Rings of the candidate groups: 0 the radius decision, 1 the one below,
    // 2 the one above, 3 the far ring of a close pair next to them.
    output logic             out_valid,
    output logic             out_first,
    output logic [2:0]       out_constellation,
    output logic [2:0]       out_ring,
    output logic [1:0]       out_mode,
    output logic [3:0]       out_ring_exists,
    output logic [12:0]      out_amplitude,
    output logic [3:0][5:0]  out_nearest,
    output logic [3:0][5:0]  out_points,
    output logic [3:0][11:0] out_offset,
    output logic [3:0][12:0] out_radius,
    output logic [11:0]      out_nearest_delta
);

    import demap_modcod_pkg::*;
    import demap_arith_pkg::*;

    localparam int RINGS  = MAX_RINGS;
    localparam int GROUPS = 4;

    function automatic logic [5:0] nearest_point(input logic [11:0] offset, input logic [5:0] points);
        logic [5:0] rounded;
        rounded = 6'((offset * points + 18'd2048) >> 12);
        return (rounded == points) ? 6'd0 : rounded;
    endfunction

    // ========================================================================
    // Valid bits and clock gates
    // ========================================================================

    logic read_valid;
    logic decide_valid;
    logic align_valid;
    logic nearest_valid;
    logic refined_valid;
    logic decide_update;
    logic align_update;
    logic nearest_update;
    logic refined_update;
    logic choice_update;
    logic step_update;
    logic reload;

    // A restarting symbol reloads every ring in the cycle before it reads
    // them, and the updates still in flight from before it are dropped.
    assign reload = lead_valid & lead_restart;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid     <= 1'b0;
            decide_valid   <= 1'b0;
            align_valid    <= 1'b0;
            nearest_valid  <= 1'b0;
            refined_valid  <= 1'b0;
            decide_update  <= 1'b0;
            align_update   <= 1'b0;
            nearest_update <= 1'b0;
            refined_update <= 1'b0;
            choice_update  <= 1'b0;
            step_update    <= 1'b0;
        end else begin
            read_valid     <= lead_valid;
            decide_valid   <= read_valid;
            align_valid    <= decide_valid;
            nearest_valid  <= align_valid;
            refined_valid  <= nearest_valid;
            decide_update  <= read_valid & ~reload;
            align_update   <= decide_update & ~reload;
            nearest_update <= align_update & ~reload;
            refined_update <= nearest_update & ~reload;
            choice_update  <= refined_update & ~reload;
            step_update    <= choice_update & ~reload;
        end
    end

    logic pipe_enable;
    logic state_enable;
    logic pipe_clk;
    logic state_clk;

    assign pipe_enable  = lead_valid | read_valid | decide_valid | align_valid | nearest_valid | refined_valid
                          | choice_update;
    assign state_enable = ~rst_n | reload | step_update;

    demap_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    demap_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (scan_mode),
        .gated_clk   (state_clk)
    );

    // ========================================================================
    // Ring state
    // ========================================================================

    // A symbol read in cycle n writes its step at the edge that ends cycle
    // n + 6, so the symbol read seven cycles after it is the first to see it.
    // The step comes from the state the symbol was decided with and is added
    // to the ring's current value, so steps in flight on one ring add up.
    // A close pair takes the step on both of its rings.

    logic [18:0] radius     [RINGS];
    logic [17:0] correction [RINGS];
    logic [2:0]  step_ring;
    logic        step_pair;
    logic [19:0] step_radius_applied;
    logic [17:0] step_phase_applied;
    logic [2:0]  step_ring_upper;
    logic [18:0] radius_next;
    logic [18:0] radius_next_upper;
    logic [17:0] correction_next;
    logic [17:0] correction_next_upper;

    function automatic logic [18:0] clamp_radius(input logic [18:0] radius_now, input logic [19:0] step);
        logic signed [20:0] sum;
        sum = signed'({2'b00, radius_now}) + 21'(signed'(step));
        if (sum < 0) begin
            return '0;
        end else if (sum > 21'sd524287) begin
            return '1;
        end
        return sum[18:0];
    endfunction

    assign step_ring_upper       = step_ring + 3'd1;
    assign radius_next           = clamp_radius(radius[step_ring], step_radius_applied);
    assign radius_next_upper     = clamp_radius(radius[step_ring_upper], step_radius_applied);
    assign correction_next       = correction[step_ring] + step_phase_applied;
    assign correction_next_upper = correction[step_ring_upper] + step_phase_applied;

    always_ff @(posedge state_clk) begin
        if (!rst_n) begin
            for (int ring = 0; ring < RINGS; ring++) begin
                radius[ring]     <= '0;
                correction[ring] <= '0;
            end
        end else if (reload) begin
            for (int ring = 0; ring < RINGS; ring++) begin
                radius[ring]     <= ring_radius(lead_constellation, 3'(ring));
                correction[ring] <= '0;
            end
        end else if (step_update) begin
            radius[step_ring]     <= radius_next;
            correction[step_ring] <= correction_next;
            if (step_pair) begin
                radius[step_ring_upper]     <= radius_next_upper;
                correction[step_ring_upper] <= correction_next_upper;
            end
        end
    end

    // ========================================================================
    // Read stage
    // ========================================================================

    logic        read_first;
    logic [2:0]  read_constellation;
    logic [7:0]  read_gain_radius;
    logic [7:0]  read_gain_phase;
    logic [15:0] read_noise;

    always_ff @(posedge pipe_clk) begin
        read_first         <= lead_first;
        read_constellation <= lead_constellation;
        read_gain_radius   <= lead_gain_radius;
        read_gain_phase    <= lead_gain_phase;
        read_noise         <= lead_noise;
    end

    // ========================================================================
    // Ring decision and snapshot
    // ========================================================================

    logic [3:0]  ring_total;
    logic [6:0]  above;
    logic [2:0]  ring;
    logic [2:0]  ring_lower;
    logic [2:0]  ring_upper;
    logic [2:0]  ring_extra;
    logic [3:0]  read_pair;
    logic        pair_below;
    logic        pair_above;

    assign ring_total = ring_count(read_constellation);
    assign ring_lower = ring - 3'd1;
    assign ring_upper = ring + 3'd1;

    // A close pair counts as one level, so the ring below it and the ring
    // above it also take the pair's far ring as candidates.
    assign read_pair  = ring_pair(read_constellation);
    assign pair_below = read_pair[3] & (ring_upper == read_pair[2:0]);
    assign pair_above = read_pair[3] & (ring == read_pair[2:0] + 3'd2);
    assign ring_extra = pair_below ? ring + 3'd2 : ring - 3'd2;

    always_comb begin
        for (int boundary = 0; boundary < RINGS - 1; boundary++) begin
            above[boundary] = (4'(boundary + 1) < ring_total) &&
                              ({in_amplitude, 7'd0} > {1'b0, radius[boundary]} + {1'b0, radius[boundary+1]});
        end
        ring = '0;
        for (int boundary = 0; boundary < RINGS - 1; boundary++) begin
            ring = ring + 3'(above[boundary]);
        end
    end

    logic        decide_first;
    logic [2:0]  decide_constellation;
    logic [7:0]  decide_gain_radius;
    logic [7:0]  decide_gain_phase;
    logic [15:0] decide_noise;
    logic [12:0] decide_amplitude;
    logic [11:0] decide_phase;
    logic [2:0]  decide_ring;
    logic [1:0]  decide_mode;
    logic [3:0]  decide_exists;
    logic [18:0] decide_radius       [GROUPS];
    logic [17:0] decide_correction   [GROUPS];

    always_ff @(posedge pipe_clk) begin
        decide_first         <= read_first;
        decide_constellation <= read_constellation;
        decide_gain_radius   <= read_gain_radius;
        decide_gain_phase    <= read_gain_phase;
        decide_noise         <= read_noise;
        decide_amplitude     <= in_amplitude;
        decide_phase         <= in_phase;
        decide_ring          <= ring;
        decide_mode          <= {pair_above, pair_below};
        decide_exists        <= {pair_below | pair_above, ({1'b0, ring} + 4'd1) < ring_total, ring != 3'd0, 1'b1};
        decide_radius[0]     <= radius[ring];
        decide_correction[0] <= correction[ring];
        decide_radius[1]     <= radius[ring_lower];
        decide_correction[1] <= correction[ring_lower];
        decide_radius[2]     <= radius[ring_upper];
        decide_correction[2] <= correction[ring_upper];
        decide_radius[3]     <= radius[ring_extra];
        decide_correction[3] <= correction[ring_extra];
    end

    // ========================================================================
    // Ring offsets, radius errors and close pair
    // ========================================================================

    logic [2:0]         decide_group_ring [GROUPS];
    logic [3:0][11:0]   group_offset;
    logic [3:0][5:0]    group_points;
    logic [3:0]         pair;
    logic               decide_paired;
    logic               decide_partner_above;
    logic signed [19:0] error_radius [3];

    assign decide_group_ring[0] = decide_ring;
    assign decide_group_ring[1] = decide_ring - 3'd1;
    assign decide_group_ring[2] = decide_ring + 3'd1;
    assign decide_group_ring[3] = decide_mode[0] ? decide_ring + 3'd2 : decide_ring - 3'd2;

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_offset[group] = decide_phase - decide_correction[group][17:6]
                                  - ring_origin(decide_constellation, decide_group_ring[group]);
            group_points[group] = ring_points(decide_constellation, decide_group_ring[group]);
        end
        for (int group = 0; group < 3; group++) begin
            error_radius[group] = signed'({1'b0, decide_amplitude, 6'd0}) - signed'({1'b0, decide_radius[group]});
        end
    end

    // The other ring of a close pair is group 2 above or group 1 below
    assign pair                 = ring_pair(decide_constellation);
    assign decide_paired        = pair[3] & ((decide_ring == pair[2:0]) | (decide_ring == pair[2:0] + 3'd1));
    assign decide_partner_above = (decide_ring == pair[2:0]);

    logic              align_first;
    logic [2:0]        align_constellation;
    logic [7:0]        align_gain_radius;
    logic [7:0]        align_gain_phase;
    logic [15:0]       align_noise;
    logic [12:0]       align_amplitude;
    logic [2:0]        align_ring;
    logic [1:0]        align_mode;
    logic [3:0]        align_exists;
    logic [3:0][11:0]  align_offset;
    logic [3:0][5:0]   align_points;
    logic [3:0][12:0]  align_radius;
    logic              align_paired;
    logic              align_partner_above;
    logic [2:0][5:0]   align_fraction;
    logic [2:0][19:0]  align_error_radius;

    always_ff @(posedge pipe_clk) begin
        align_first         <= decide_first;
        align_constellation <= decide_constellation;
        align_gain_radius   <= decide_gain_radius;
        align_gain_phase    <= decide_gain_phase;
        align_noise         <= decide_noise;
        align_amplitude     <= decide_amplitude;
        align_ring          <= decide_ring;
        align_mode          <= decide_mode;
        align_exists        <= decide_exists;
        align_offset        <= group_offset;
        align_points        <= group_points;
        align_paired        <= decide_paired;
        align_partner_above <= decide_partner_above;
        for (int group = 0; group < GROUPS; group++) begin
            align_radius[group] <= decide_radius[group][18:6];
        end
        for (int group = 0; group < 3; group++) begin
            align_fraction[group]     <= decide_correction[group][5:0];
            align_error_radius[group] <= error_radius[group];
        end
    end

    // ========================================================================
    // Evenly spaced guess of the nearest points
    // ========================================================================

    logic [3:0][5:0] group_guess;
    logic [2:0]      group_radius_open;
    logic            track_follow;
    logic            phase_follow;

    // A radius error of a quarter of the gap to the next level or more is
    // taken as a wrong decision, and its step is dropped.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_guess[group] = nearest_point(align_offset[group], align_points[group]);
        end
        for (int group = 0; group < 3; group++) begin
            logic [19:0] magnitude;
            logic [2:0]  group_ring;
            group_ring  = align_ring + ((group == 2) ? 3'd1 : (group == 1) ? 3'd7 : 3'd0);
            magnitude   = align_error_radius[group][19] ? 20'd0 - align_error_radius[group] : align_error_radius[group];
            group_radius_open[group] = magnitude < ring_gate_radius(align_constellation, group_ring);
        end
    end

    // The frame's noise code {E, M} compares as {15 - E, M}, which orders
    // normalized codes by value. A code with M below 2048, zero included,
    // follows no ring, because its key would rank above its value. The rings
    // of a close pair share their thresholds, so the ring of the radius
    // decision stands for the decided ring.
    assign track_follow = align_noise[11]
                          & ({1'b0, ~align_noise[15:12], align_noise[11:0]}
                             >= ring_track_noise(align_constellation, align_ring));
    assign phase_follow = align_noise[11]
                          & ({1'b0, ~align_noise[15:12], align_noise[11:0]}
                             >= ring_track_phase(align_constellation, align_ring));

    logic              nearest_first;
    logic [2:0]        nearest_constellation;
    logic [7:0]        nearest_gain_radius;
    logic [7:0]        nearest_gain_phase;
    logic [12:0]       nearest_amplitude;
    logic [2:0]        nearest_ring;
    logic [1:0]        nearest_mode;
    logic [3:0]        nearest_exists;
    logic [3:0][5:0]   nearest_guess;
    logic [3:0][11:0]  nearest_offset;
    logic [3:0][5:0]   nearest_points;
    logic [3:0][12:0]  nearest_radius;
    logic              nearest_paired;
    logic              nearest_partner_above;
    logic [2:0][5:0]   nearest_fraction;
    logic [2:0][19:0]  nearest_error_radius;
    logic [2:0]        nearest_radius_open;
    logic              nearest_follow;
    logic              nearest_phase_follow;
    logic [3:0][2:0]   nearest_group_ring;

    always_ff @(posedge pipe_clk) begin
        nearest_first         <= align_first;
        nearest_constellation <= align_constellation;
        nearest_gain_radius   <= align_gain_radius;
        nearest_gain_phase    <= align_gain_phase;
        nearest_amplitude     <= align_amplitude;
        nearest_ring          <= align_ring;
        nearest_mode          <= align_mode;
        nearest_exists        <= align_exists;
        nearest_guess         <= group_guess;
        nearest_offset        <= align_offset;
        nearest_points        <= align_points;
        nearest_radius        <= align_radius;
        nearest_paired        <= align_paired;
        nearest_partner_above <= align_partner_above;
        nearest_fraction      <= align_fraction;
        nearest_error_radius  <= align_error_radius;
        nearest_radius_open   <= group_radius_open;
        nearest_follow        <= track_follow;
        nearest_phase_follow  <= phase_follow;
        nearest_group_ring[0] <= align_ring;
        nearest_group_ring[1] <= align_ring - 3'd1;
        nearest_group_ring[2] <= align_ring + 3'd1;
        nearest_group_ring[3] <= align_mode[0] ? align_ring + 3'd2 : align_ring - 3'd2;
    end

    // ========================================================================
    // Nearest points in phase
    // ========================================================================

    // Points need not be evenly spaced, so the guess and its two neighbours
    // are compared, the guess first on ties.
    logic [3:0][5:0]   group_nearest;
    logic [3:0][11:0]  group_delta;

    function automatic logic [11:0] phase_distance(input logic [11:0] delta);
        return delta[11] ? 12'd0 - delta : delta;
    endfunction

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            logic [5:0]  guess;
            logic [5:0]  above;
            logic [5:0]  below;
            logic [11:0] delta_guess;
            logic [11:0] delta_above;
            logic [11:0] delta_below;
            logic        above_nearer;
            logic        below_nearer;
            logic        below_than_above;
            logic        take_below;
            guess            = nearest_guess[group];
            above            = (guess + 6'd1 == nearest_points[group]) ? 6'd0 : guess + 6'd1;
            below            = (guess == 6'd0) ? nearest_points[group] - 6'd1 : guess - 6'd1;
            delta_guess      = nearest_offset[group]
                               - relative_phase(nearest_constellation, nearest_group_ring[group], guess);
            delta_above      = nearest_offset[group]
                               - relative_phase_above(nearest_constellation, nearest_group_ring[group], guess);
            delta_below      = nearest_offset[group]
                               - relative_phase_below(nearest_constellation, nearest_group_ring[group], guess);
            above_nearer     = phase_distance(delta_above) < phase_distance(delta_guess);
            below_nearer     = phase_distance(delta_below) < phase_distance(delta_guess);
            below_than_above = phase_distance(delta_below) < phase_distance(delta_above);
            take_below       = above_nearer ? below_than_above : below_nearer;
            if (take_below) begin
                group_nearest[group] = below;
                group_delta[group]   = delta_below;
            end else if (above_nearer) begin
                group_nearest[group] = above;
                group_delta[group]   = delta_above;
            end else begin
                group_nearest[group] = guess;
                group_delta[group]   = delta_guess;
            end
        end
    end

    logic              refined_first;
    logic [2:0]        refined_constellation;
    logic [7:0]        refined_gain_radius;
    logic [7:0]        refined_gain_phase;
    logic [12:0]       refined_amplitude;
    logic [2:0]        refined_ring;
    logic [1:0]        refined_mode;
    logic [3:0]        refined_exists;
    logic [3:0][5:0]   refined_nearest;
    logic [3:0][11:0]  refined_delta;
    logic [3:0][11:0]  refined_offset;
    logic [3:0][5:0]   refined_points;
    logic [3:0][12:0]  refined_radius;
    logic              refined_paired;
    logic              refined_partner_above;
    logic [2:0][5:0]   refined_fraction;
    logic [2:0][19:0]  refined_error_radius;
    logic [2:0]        refined_radius_open;
    logic              refined_phase_follow;

    // A ring that the frame's noise does not let the tracker follow has its
    // gate closed, so its step is zero.
    always_ff @(posedge pipe_clk) begin
        refined_first         <= nearest_first;
        refined_constellation <= nearest_constellation;
        refined_gain_radius   <= nearest_gain_radius;
        refined_gain_phase    <= nearest_gain_phase;
        refined_amplitude     <= nearest_amplitude;
        refined_ring          <= nearest_ring;
        refined_mode          <= nearest_mode;
        refined_exists        <= nearest_exists;
        refined_nearest       <= group_nearest;
        refined_delta         <= group_delta;
        refined_offset        <= nearest_offset;
        refined_points        <= nearest_points;
        refined_radius        <= nearest_radius;
        refined_paired        <= nearest_paired;
        refined_partner_above <= nearest_partner_above;
        refined_fraction      <= nearest_fraction;
        refined_error_radius  <= nearest_error_radius;
        refined_radius_open   <= nearest_radius_open & {3{nearest_follow}};
        refined_phase_follow  <= nearest_phase_follow;
    end

    assign out_valid         = refined_valid;
    assign out_first         = refined_first;
    assign out_constellation = refined_constellation;
    assign out_ring          = refined_ring;
    assign out_mode          = refined_mode;
    assign out_ring_exists   = refined_exists;
    assign out_amplitude     = refined_amplitude;
    assign out_nearest       = refined_nearest;
    assign out_points        = refined_points;
    assign out_offset        = refined_offset;
    assign out_radius        = refined_radius;

    // ========================================================================
    // Decided ring and its errors
    // ========================================================================

    // Within a close pair the ring whose nearest point is nearer in phase
    // is decided, and the update names the pair's lower ring. A phase error
    // of a quarter of the ring's smallest point gap or more drops the
    // phase step.
    logic              choose_partner;
    logic [11:0]       partner_delta;
    logic [2:0]        update_ring;
    logic [2:0][17:0]  group_error_phase;
    logic [2:0]        group_phase_open;
    logic              chosen_radius_open;
    logic [19:0]       chosen_error_radius;
    logic              chosen_phase_open;
    logic [17:0]       chosen_error_phase;

    always_comb begin
        for (int group = 0; group < 3; group++) begin
            logic [17:0] magnitude;
            logic [2:0]  group_ring;
            logic [8:0]  gate;
            group_ring               = refined_ring + ((group == 2) ? 3'd1 : (group == 1) ? 3'd7 : 3'd0);
            gate                     = refined_phase_follow ? ring_gate_phase(refined_constellation, group_ring) : 9'd0;
            group_error_phase[group] = {refined_delta[group], 6'd0} - {12'd0, refined_fraction[group]};
            magnitude                = group_error_phase[group][17] ? 18'd0 - group_error_phase[group]
                                                                    : group_error_phase[group];
            group_phase_open[group]  = magnitude < {3'd0, gate, 6'd0};
        end
    end

    assign partner_delta  = refined_partner_above ? refined_delta[2] : refined_delta[1];
    assign choose_partner = refined_paired & (phase_distance(partner_delta) < phase_distance(refined_delta[0]));
    assign update_ring    = (refined_paired & ~refined_partner_above) ? refined_ring - 3'd1 : refined_ring;

    // Errors and gates of the decided ring
    always_comb begin
        if (!choose_partner) begin
            chosen_radius_open  = refined_radius_open[0];
            chosen_error_radius = refined_error_radius[0];
            chosen_phase_open   = group_phase_open[0];
            chosen_error_phase  = group_error_phase[0];
        end else if (refined_partner_above) begin
            chosen_radius_open  = refined_radius_open[2];
            chosen_error_radius = refined_error_radius[2];
            chosen_phase_open   = group_phase_open[2];
            chosen_error_phase  = group_error_phase[2];
        end else begin
            chosen_radius_open  = refined_radius_open[1];
            chosen_error_radius = refined_error_radius[1];
            chosen_phase_open   = group_phase_open[1];
            chosen_error_phase  = group_error_phase[1];
        end
    end

    logic [7:0]         choice_gain_radius;
    logic [7:0]         choice_gain_phase;
    logic [2:0]         choice_ring;
    logic               choice_pair;
    logic [19:0]        choice_error_radius;
    logic signed [17:0] choice_error_phase;

    // (theta << 6) - P - (psi << 6) equals the nearest point's phase error in
    // whole LSBs, shifted up, less the fraction bits of P.
    always_ff @(posedge pipe_clk) begin
        out_nearest_delta   <= refined_delta[0];
        choice_gain_radius  <= refined_gain_radius;
        choice_gain_phase   <= refined_gain_phase;
        choice_ring         <= update_ring;
        choice_pair         <= refined_paired;
        choice_error_radius <= chosen_radius_open ? chosen_error_radius : 20'd0;
        choice_error_phase  <= chosen_phase_open ? signed'(chosen_error_phase) : 18'sd0;
    end

    // ========================================================================
    // Steps
    // ========================================================================

    logic signed [28:0] product_radius;
    logic signed [26:0] product_phase;

    assign product_radius = signed'(choice_error_radius) * signed'({1'b0, choice_gain_radius}) + 29'sd2048;
    assign product_phase  = choice_error_phase * signed'({1'b0, choice_gain_phase}) + 27'sd2048;

    always_ff @(posedge pipe_clk) begin
        step_ring           <= choice_ring;
        step_pair           <= choice_pair;
        step_radius_applied <= 20'(product_radius >>> 12);
        step_phase_applied  <= 18'(product_phase >>> 12);
    end

endmodule
