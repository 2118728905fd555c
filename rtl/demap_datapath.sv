// ============================================================================
// demap_datapath.sv  Demapper pipeline from symbol to LLRs
// ============================================================================

module demap_datapath #(
    parameter int CANDIDATES = 16,
    parameter int SIDE       = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,
    input  logic            in_valid,
    input  logic            in_first,
    input  logic            in_restart,
    input  logic [2:0]      in_constellation,
    input  logic [3:0]      in_bits,
    input  logic [15:0]     in_noise,
    input  logic [3:0]      in_clip,
    input  logic [7:0]      in_gain_radius,
    input  logic [7:0]      in_gain_phase,
    input  logic [11:0]     in_i,
    input  logic [11:0]     in_q,
    input  logic [SIDE-1:0] in_side,
    output logic            out_valid,
    output logic [39:0]     out_llr,
    output logic [SIDE-1:0] out_side
);

    // Capture 1, polar 8, tracker 4, candidates 4, minima 6
    localparam int LATENCY = 23;

    // ========================================================================
    // Polar front end
    // ========================================================================

    logic        lead_valid;
    logic        lead_first;
    logic        lead_restart;
    logic [2:0]  lead_constellation;
    logic [7:0]  lead_gain_radius;
    logic [7:0]  lead_gain_phase;
    logic [15:0] lead_noise;
    logic [12:0] polar_amplitude;
    logic [11:0] polar_phase;

    demap_polar u_polar (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_mode          (scan_mode),
        .in_valid           (in_valid),
        .in_first           (in_first),
        .in_restart         (in_restart),
        .in_constellation   (in_constellation),
        .in_gain_radius     (in_gain_radius),
        .in_gain_phase      (in_gain_phase),
        .in_noise           (in_noise),
        .in_i               (in_i),
        .in_q               (in_q),
        .lead_valid         (lead_valid),
        .lead_first         (lead_first),
        .lead_restart       (lead_restart),
        .lead_constellation (lead_constellation),
        .lead_gain_radius   (lead_gain_radius),
        .lead_gain_phase    (lead_gain_phase),
        .lead_noise         (lead_noise),
        .out_amplitude      (polar_amplitude),
        .out_phase          (polar_phase)
    );

    // ========================================================================
    // Tracker
    // ========================================================================

    logic             track_valid;
    logic             track_first;
    logic [2:0]       track_constellation;
    logic [2:0]       track_ring;
    logic [1:0]       track_mode;
    logic [3:0]       track_ring_exists;
    logic [12:0]      track_amplitude;
    logic [3:0][5:0]  track_nearest;
    logic [3:0][5:0]  track_points;
    logic [3:0][11:0] track_offset;
    logic [3:0][12:0] track_radius;
    logic [11:0]      track_nearest_delta;

    demap_tracker u_tracker (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_mode          (scan_mode),
        .lead_valid         (lead_valid),
        .lead_first         (lead_first),
        .lead_restart       (lead_restart),
        .lead_constellation (lead_constellation),
        .lead_gain_radius   (lead_gain_radius),
        .lead_gain_phase    (lead_gain_phase),
        .lead_noise         (lead_noise),
        .in_amplitude       (polar_amplitude),
        .in_phase           (polar_phase),
        .out_valid          (track_valid),
        .out_first          (track_first),
        .out_constellation  (track_constellation),
        .out_ring           (track_ring),
        .out_mode           (track_mode),
        .out_ring_exists    (track_ring_exists),
        .out_amplitude      (track_amplitude),
        .out_nearest        (track_nearest),
        .out_points         (track_points),
        .out_offset         (track_offset),
        .out_radius         (track_radius),
        .out_nearest_delta  (track_nearest_delta)
    );

    // ========================================================================
    // Candidate array
    // ========================================================================

    logic                        candidate_valid;
    logic                        candidate_first;
    logic [CANDIDATES-1:0]       candidate_slot_valid;
    logic [CANDIDATES-1:0][24:0] candidate_distance;
    logic [CANDIDATES-1:0][7:0]  candidate_label;

    demap_candidates #(
        .CANDIDATES (CANDIDATES)
    ) u_candidates (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .in_valid         (track_valid),
        .in_first         (track_first),
        .in_constellation (track_constellation),
        .in_ring          (track_ring),
        .in_mode          (track_mode),
        .in_ring_exists   (track_ring_exists),
        .in_amplitude     (track_amplitude),
        .in_nearest       (track_nearest),
        .in_points        (track_points),
        .in_offset        (track_offset),
        .in_radius        (track_radius),
        .in_nearest_delta (track_nearest_delta),
        .out_valid        (candidate_valid),
        .out_first        (candidate_first),
        .out_slot_valid   (candidate_slot_valid),
        .out_distance     (candidate_distance),
        .out_label        (candidate_label)
    );

    // ========================================================================
    // Minima
    // ========================================================================

    demap_minima #(
        .CANDIDATES (CANDIDATES)
    ) u_minima (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .frame_load    (in_valid & in_first),
        .frame_noise   (in_noise),
        .frame_clip    (in_clip),
        .frame_bits    (in_bits),
        .in_valid      (candidate_valid),
        .in_first      (candidate_first),
        .in_slot_valid (candidate_slot_valid),
        .in_distance   (candidate_distance),
        .in_label      (candidate_label),
        .out_valid     (out_valid),
        .out_llr       (out_llr)
    );

    // ========================================================================
    // Side band
    // ========================================================================

    logic [SIDE-1:0] side_delay [LATENCY];

    always_ff @(posedge clk) begin
        side_delay[0] <= in_side;
        for (int stage = 1; stage < LATENCY; stage++) begin
            side_delay[stage] <= side_delay[stage-1];
        end
    end

    assign out_side = side_delay[LATENCY-1];

endmodule
