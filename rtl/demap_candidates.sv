// ============================================================================
// demap_candidates.sv  Candidate points and squared distances
// ============================================================================

module demap_candidates #(
    parameter int CANDIDATES = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_mode,

    input  logic                         in_valid,
    input  logic                         in_first,
    input  logic [2:0]                   in_constellation,
    input  logic [2:0]                   in_ring,
    input  logic [1:0]                   in_mode,
    input  logic [3:0]                   in_ring_exists,
    input  logic [12:0]                  in_amplitude,

    // Ring groups: 0 the radius decision, 1 the one below, 2 the one above,
    // 3 the far ring of a close pair next to them
    input  logic [3:0][5:0]              in_nearest,
    input  logic [3:0][5:0]              in_points,
    input  logic [3:0][11:0]             in_offset,
    input  logic [3:0][12:0]             in_radius,
    input  logic [11:0]                  in_nearest_delta,

    output logic                         out_valid,
    output logic                         out_first,
    output logic [CANDIDATES-1:0]        out_slot_valid,
    output logic [CANDIDATES-1:0][24:0]  out_distance,
    output logic [CANDIDATES-1:0][7:0]   out_label
);

    import demap_modcod_pkg::*;
    import demap_arith_pkg::*;

    localparam int SIDE_SLOTS   = (5 * CANDIDATES) / 16;
    localparam int CENTER_SLOTS = CANDIDATES - 2 * SIDE_SLOTS;

    localparam int SHARED_SLOTS = CENTER_SLOTS - SIDE_SLOTS;

    // Mode bit 0: the radius decision lies just below a close pair, whose
    // far ring takes the last side-sized run of the decided ring's slots.
    // Mode bit 1: it lies just above the pair, whose far ring takes the
    // slots of the missing ring above.
    function automatic int slot_group(input logic [1:0] mode, input int candidate);
        if (candidate < CENTER_SLOTS) begin
            return (mode[0] && candidate >= SHARED_SLOTS) ? 3 : 0;
        end else if (candidate < CENTER_SLOTS + SIDE_SLOTS) begin
            return 1;
        end
        return mode[1] ? 3 : 2;
    endfunction

    function automatic int group_slot(input logic [1:0] mode, input int candidate);
        if (candidate < CENTER_SLOTS) begin
            return (mode[0] && candidate >= SHARED_SLOTS) ? candidate - SHARED_SLOTS : candidate;
        end else if (candidate < CENTER_SLOTS + SIDE_SLOTS) begin
            return candidate - CENTER_SLOTS;
        end
        return candidate - CENTER_SLOTS - SIDE_SLOTS;
    endfunction

    // 0, +1, -1, +2, -2, ...
    function automatic int slot_offset(input int slot);
        if (slot % 2 == 1) begin
            return (slot + 1) / 2;
        end
        return -(slot / 2);
    endfunction

    // min(|delta|, 2047) >> 3
    function automatic logic [7:0] angle_sector(input logic [11:0] delta);
        if (delta == 12'h800) begin
            return 8'd255;
        end else if (delta[11]) begin
            return 8'((12'd0 - delta) >> 3);
        end
        return delta[10:3];
    endfunction

    // ========================================================================
    // Valid bits and clock gate
    // ========================================================================

    logic slot_valid;
    logic point_valid;
    logic angle_valid;
    logic pipe_enable;
    logic pipe_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid  <= 1'b0;
            point_valid <= 1'b0;
            angle_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            slot_valid  <= in_valid;
            point_valid <= slot_valid;
            angle_valid <= point_valid;
            out_valid   <= angle_valid;
        end
    end

    assign pipe_enable = in_valid | slot_valid | point_valid | angle_valid;

    demap_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    // ========================================================================
    // Slot placement
    // ========================================================================

    logic [CANDIDATES-1:0][5:0]   place_index;
    logic [CANDIDATES-1:0]        place_exists;

    // Only slots with s < n_r are valid, and for them one wrap in either
    // direction is enough.
    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic signed [7:0] position;
            logic signed [7:0] points;
            int                group;
            int                slot;
            group    = slot_group(in_mode, candidate);
            slot     = group_slot(in_mode, candidate);
            points   = signed'({2'b00, in_points[group]});
            position = signed'({2'b00, in_nearest[group]}) + 8'(slot_offset(slot));
            if (position < 0) begin
                position = position + points;
            end else if (position >= points) begin
                position = position - points;
            end
            place_index[candidate]  = position[5:0];
            place_exists[candidate] = in_ring_exists[group] & (6'(slot) < in_points[group]);
        end
    end

    logic                         slot_first;
    logic [2:0]                   slot_constellation;
    logic [2:0]                   slot_ring;
    logic [1:0]                   slot_mode;
    logic [12:0]                  slot_amplitude;
    logic [3:0][11:0]             slot_offset_phase;
    logic [3:0][12:0]             slot_radius;
    logic [CANDIDATES-1:0]        slot_exists;
    logic [CANDIDATES-1:0][5:0]   slot_index;
    logic [7:0]                   slot_nearest_sector;

    always_ff @(posedge pipe_clk) begin
        slot_first         <= in_first;
        slot_constellation <= in_constellation;
        slot_ring          <= in_ring;
        slot_mode          <= in_mode;
        slot_amplitude     <= in_amplitude;
        slot_offset_phase  <= in_offset;
        slot_radius        <= in_radius;
        slot_exists        <= place_exists;
        slot_index         <= place_index;
    end

    // Slot 0 of the decided ring is the tracker's nearest point, whose phase
    // error arrives from the tracker one cycle after the rest.
    assign slot_nearest_sector = angle_sector(in_nearest_delta);

    // ========================================================================
    // Point lookup
    // ========================================================================

    logic [3:0][2:0] group_ring;

    assign group_ring[0] = slot_ring;
    assign group_ring[1] = slot_ring - 3'd1;
    assign group_ring[2] = slot_ring + 3'd1;
    assign group_ring[3] = slot_mode[0] ? slot_ring + 3'd2 : slot_ring - 3'd2;

    logic                         point_first;
    logic [1:0]                   point_mode;
    logic [12:0]                  point_amplitude;
    logic [3:0][11:0]             point_offset_phase;
    logic [3:0][12:0]             point_radius;
    logic [CANDIDATES-1:0]        point_exists;
    logic [CANDIDATES-1:0][7:0]   point_label_value;
    logic [CANDIDATES-1:1][11:0]  point_phase;
    logic [7:0]                   point_nearest_sector;

    always_ff @(posedge pipe_clk) begin
        point_first          <= slot_first;
        point_mode           <= slot_mode;
        point_amplitude      <= slot_amplitude;
        point_offset_phase   <= slot_offset_phase;
        point_radius         <= slot_radius;
        point_exists         <= slot_exists;
        point_nearest_sector <= slot_nearest_sector;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            point_label_value[candidate] <= point_label(slot_constellation,
                                                        group_ring[slot_group(slot_mode, candidate)],
                                                        slot_index[candidate]);
        end
        for (int candidate = 1; candidate < CANDIDATES; candidate++) begin
            point_phase[candidate] <= relative_phase(slot_constellation,
                                                     group_ring[slot_group(slot_mode, candidate)],
                                                     slot_index[candidate]);
        end
    end

    // ========================================================================
    // Angle term and per-ring terms
    // ========================================================================

    logic [CANDIDATES-1:0][7:0]   point_sector;
    logic [3:0][15:0]             ring_projection;
    logic [3:0][26:0]             ring_radial;

    always_comb begin
        point_sector[0] = point_nearest_sector;
        for (int candidate = 1; candidate < CANDIDATES; candidate++) begin
            point_sector[candidate] = angle_sector(point_offset_phase[slot_group(point_mode, candidate)]
                                                   - point_phase[candidate]);
        end
        for (int group = 0; group < 4; group++) begin
            logic [25:0]        product;
            logic signed [13:0] difference;
            logic [27:0]        square;
            product                = point_amplitude * point_radius[group];
            difference             = signed'({1'b0, point_amplitude}) - signed'({1'b0, point_radius[group]});
            square                 = difference * difference;
            ring_projection[group] = 16'(product >> 10);
            ring_radial[group]     = 27'(square << 1);
        end
    end

    logic                         angle_first;
    logic [1:0]                   angle_mode;
    logic [3:0][15:0]             angle_projection;
    logic [3:0][26:0]             angle_radial;
    logic [CANDIDATES-1:0]        angle_exists;
    logic [CANDIDATES-1:0][7:0]   angle_label;
    logic [CANDIDATES-1:0][13:0]  angle_square;

    always_ff @(posedge pipe_clk) begin
        angle_first      <= point_first;
        angle_mode       <= point_mode;
        angle_projection <= ring_projection;
        angle_radial     <= ring_radial;
        angle_exists     <= point_exists;
        angle_label      <= point_label_value;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            angle_square[candidate] <= half_angle_square(point_sector[candidate]);
        end
    end

    // ========================================================================
    // Squared distance
    // ========================================================================

    // (dr^2 + ((pa * q) >> 1)) >> 4 is computed as (pa * q + 2 dr^2) >> 5 so
    // that one adder tree serves both terms. The frame's exponent shift and
    // the saturation to 20 bits follow in the minima.
    logic [CANDIDATES-1:0][24:0]  slot_distance;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic [29:0] total;
            total = angle_projection[slot_group(angle_mode, candidate)] * angle_square[candidate]
                    + 30'(angle_radial[slot_group(angle_mode, candidate)]);
            slot_distance[candidate] = 25'(total >> 5);
        end
    end

    always_ff @(posedge pipe_clk) begin
        out_first      <= angle_first;
        out_slot_valid <= angle_exists;
        out_label      <= angle_label;
        out_distance   <= slot_distance;
    end

endmodule
