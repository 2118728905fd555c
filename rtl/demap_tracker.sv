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
    input  logic [12:0]      in_amplitude,
    input  logic [11:0]      in_phase,

    // Rings of the candidate groups: 0 the decided ring, 1 the one below,
    // 2 the one above.
    output logic             out_valid,
    output logic             out_first,
    output logic [2:0]       out_constellation,
    output logic [2:0]       out_ring,
    output logic [2:0]       out_ring_exists,
    output logic [12:0]      out_amplitude,
    output logic [2:0][5:0]  out_nearest,
    output logic [2:0][5:0]  out_points,
    output logic [2:0][11:0] out_offset,
    output logic [2:0][12:0] out_radius,
    output logic [11:0]      out_nearest_delta
);

    import demap_modcod_pkg::*;
    import demap_arith_pkg::*;

    localparam int RINGS = MAX_RINGS;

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
    logic decide_update;
    logic align_update;
    logic nearest_update;
    logic delta_update;
    logic step_update;
    logic reload;

    // A restarting symbol reloads every ring in the cycle before it reads
    // them, and the updates still in flight from before it are dropped.
    assign reload = lead_valid & lead_restart;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid     <= 1'b0;
            decide_valid   <= 1'b0;
            align_valid   <= 1'b0;
            nearest_valid  <= 1'b0;
            decide_update  <= 1'b0;
            align_update  <= 1'b0;
            nearest_update <= 1'b0;
            delta_update   <= 1'b0;
            step_update    <= 1'b0;
        end else begin
            read_valid     <= lead_valid;
            decide_valid   <= read_valid;
            align_valid   <= decide_valid;
            nearest_valid  <= align_valid;
            decide_update  <= read_valid & ~reload;
            align_update  <= decide_update & ~reload;
            nearest_update <= align_update & ~reload;
            delta_update   <= nearest_update & ~reload;
            step_update    <= delta_update & ~reload;
        end
    end

    logic pipe_enable;
    logic state_enable;
    logic pipe_clk;
    logic state_clk;

    assign pipe_enable  = lead_valid | read_valid | decide_valid | align_valid | nearest_valid | delta_update;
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
    // n + 5, so the symbol read six cycles after it is the first to see it.
    // The step comes from the state the symbol was decided with and is added
    // to the ring's current value, so steps in flight on one ring add up.

    logic [18:0] radius     [RINGS];
    logic [17:0] correction [RINGS];
    logic [2:0]  step_ring;
    logic [19:0] step_radius_applied;
    logic [17:0] step_phase_applied;
    logic signed [20:0] radius_sum;
    logic [18:0] radius_next;
    logic [17:0] correction_next;

    assign radius_sum      = signed'({2'b00, radius[step_ring]}) + 21'(signed'(step_radius_applied));
    assign correction_next = correction[step_ring] + step_phase_applied;

    always_comb begin
        if (radius_sum < 0) begin
            radius_next = '0;
        end else if (radius_sum > 21'sd524287) begin
            radius_next = '1;
        end else begin
            radius_next = radius_sum[18:0];
        end
    end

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
        end
    end

    // ========================================================================
    // Read stage
    // ========================================================================

    logic       read_first;
    logic [2:0] read_constellation;
    logic [7:0] read_gain_radius;
    logic [7:0] read_gain_phase;

    always_ff @(posedge pipe_clk) begin
        read_first         <= lead_first;
        read_constellation <= lead_constellation;
        read_gain_radius   <= lead_gain_radius;
        read_gain_phase    <= lead_gain_phase;
    end

    // ========================================================================
    // Ring decision and snapshot
    // ========================================================================

    logic [3:0]  ring_total;
    logic [6:0]  above;
    logic [2:0]  ring;
    logic [2:0]  ring_lower;
    logic [2:0]  ring_upper;

    assign ring_total = ring_count(read_constellation);
    assign ring_lower = ring - 3'd1;
    assign ring_upper = ring + 3'd1;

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
    logic [12:0] decide_amplitude;
    logic [11:0] decide_phase;
    logic [2:0]  decide_ring;
    logic [2:0]  decide_exists;
    logic [18:0] decide_radius;
    logic [17:0] decide_correction;
    logic [12:0] decide_radius_lower;
    logic [11:0] decide_correction_lower;
    logic [12:0] decide_radius_upper;
    logic [11:0] decide_correction_upper;

    always_ff @(posedge pipe_clk) begin
        decide_first            <= read_first;
        decide_constellation    <= read_constellation;
        decide_gain_radius      <= read_gain_radius;
        decide_gain_phase       <= read_gain_phase;
        decide_amplitude        <= in_amplitude;
        decide_phase            <= in_phase;
        decide_ring             <= ring;
        decide_exists           <= {({1'b0, ring} + 4'd1) < ring_total, ring != 3'd0, 1'b1};
        decide_radius           <= radius[ring];
        decide_correction       <= correction[ring];
        decide_radius_lower     <= radius[ring_lower][18:6];
        decide_correction_lower <= correction[ring_lower][17:6];
        decide_radius_upper     <= radius[ring_upper][18:6];
        decide_correction_upper <= correction[ring_upper][17:6];
    end

    // ========================================================================
    // Ring offsets and radius error
    // ========================================================================

    logic [2:0]        decide_group_ring       [3];
    logic [2:0][11:0]  decide_group_correction;
    logic [2:0][11:0]  group_offset;
    logic [2:0][5:0]   group_points;
    logic signed [19:0] error_radius;

    assign decide_group_ring[0]       = decide_ring;
    assign decide_group_ring[1]       = decide_ring - 3'd1;
    assign decide_group_ring[2]       = decide_ring + 3'd1;
    assign decide_group_correction[0] = decide_correction[17:6];
    assign decide_group_correction[1] = decide_correction_lower;
    assign decide_group_correction[2] = decide_correction_upper;

    always_comb begin
        for (int group = 0; group < 3; group++) begin
            group_offset[group] = decide_phase - decide_group_correction[group]
                                  - ring_origin(decide_constellation, decide_group_ring[group]);
            group_points[group] = ring_points(decide_constellation, decide_group_ring[group]);
        end
    end

    assign error_radius = signed'({1'b0, decide_amplitude, 6'd0}) - signed'({1'b0, decide_radius});

    logic              align_first;
    logic [2:0]        align_constellation;
    logic [7:0]        align_gain_radius;
    logic [7:0]        align_gain_phase;
    logic [12:0]       align_amplitude;
    logic [2:0]        align_ring;
    logic [2:0]        align_exists;
    logic [2:0][11:0]  align_offset;
    logic [2:0][5:0]   align_points;
    logic [2:0][12:0]  align_radius;
    logic [5:0]        align_fraction;
    logic signed [19:0] align_error_radius;

    always_ff @(posedge pipe_clk) begin
        align_first         <= decide_first;
        align_constellation <= decide_constellation;
        align_gain_radius   <= decide_gain_radius;
        align_gain_phase    <= decide_gain_phase;
        align_amplitude     <= decide_amplitude;
        align_ring          <= decide_ring;
        align_exists        <= decide_exists;
        align_offset        <= group_offset;
        align_points        <= group_points;
        align_radius        <= {decide_radius_upper, decide_radius_lower, decide_radius[18:6]};
        align_fraction      <= decide_correction[5:0];
        align_error_radius  <= error_radius;
    end

    // ========================================================================
    // Nearest points and radius step
    // ========================================================================

    logic [2:0][5:0]    group_nearest;
    logic signed [27:0] product_radius;

    always_comb begin
        for (int group = 0; group < 3; group++) begin
            group_nearest[group] = nearest_point(align_offset[group], align_points[group]);
        end
    end

    assign product_radius = align_error_radius * signed'({1'b0, align_gain_radius});

    logic              nearest_first;
    logic [2:0]        nearest_constellation;
    logic [7:0]        nearest_gain_phase;
    logic [12:0]       nearest_amplitude;
    logic [2:0]        nearest_ring;
    logic [2:0]        nearest_exists;
    logic [2:0][5:0]   nearest_nearest;
    logic [2:0][11:0]  nearest_offset;
    logic [2:0][5:0]   nearest_points;
    logic [2:0][12:0]  nearest_radius;
    logic [5:0]        nearest_fraction;
    logic [19:0]       nearest_step_radius;

    always_ff @(posedge pipe_clk) begin
        nearest_first         <= align_first;
        nearest_constellation <= align_constellation;
        nearest_gain_phase    <= align_gain_phase;
        nearest_amplitude     <= align_amplitude;
        nearest_ring          <= align_ring;
        nearest_exists        <= align_exists;
        nearest_nearest       <= group_nearest;
        nearest_offset        <= align_offset;
        nearest_points        <= align_points;
        nearest_radius        <= align_radius;
        nearest_fraction      <= align_fraction;
        nearest_step_radius   <= 20'(product_radius >>> 8);
    end

    assign out_valid         = nearest_valid;
    assign out_first         = nearest_first;
    assign out_constellation = nearest_constellation;
    assign out_ring          = nearest_ring;
    assign out_ring_exists   = nearest_exists;
    assign out_amplitude     = nearest_amplitude;
    assign out_nearest       = nearest_nearest;
    assign out_points        = nearest_points;
    assign out_offset        = nearest_offset;
    assign out_radius        = nearest_radius;

    // ========================================================================
    // Phase error of the nearest point
    // ========================================================================

    logic [11:0] nearest_delta;
    logic [7:0]  delta_gain_phase;
    logic [2:0]  delta_ring;
    logic [5:0]  delta_fraction;
    logic [19:0] delta_step_radius;

    assign nearest_delta = nearest_offset[0]
                           - relative_phase(nearest_constellation, nearest_ring, nearest_nearest[0]);

    always_ff @(posedge pipe_clk) begin
        out_nearest_delta <= nearest_delta;
        delta_gain_phase  <= nearest_gain_phase;
        delta_ring        <= nearest_ring;
        delta_fraction    <= nearest_fraction;
        delta_step_radius <= nearest_step_radius;
    end

    // ========================================================================
    // Phase step
    // ========================================================================

    // (theta << 6) - P - (psi << 6) equals the nearest point's phase error in
    // whole LSBs, shifted up, less the fraction bits of P.
    logic signed [17:0] error_phase;
    logic signed [25:0] product_phase;

    assign error_phase   = signed'({out_nearest_delta, 6'd0} - {12'd0, delta_fraction});
    assign product_phase = error_phase * signed'({1'b0, delta_gain_phase});

    always_ff @(posedge pipe_clk) begin
        step_ring           <= delta_ring;
        step_radius_applied <= delta_step_radius;
        step_phase_applied  <= 18'(product_phase >>> 8);
    end

endmodule
