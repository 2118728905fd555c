// ============================================================================
// demap_polar.sv  CORDIC vectoring front end
// ============================================================================

module demap_polar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_restart,
    input  logic [2:0]  in_constellation,
    input  logic [7:0]  in_gain_radius,
    input  logic [7:0]  in_gain_phase,
    input  logic [15:0] in_noise,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,

    // The lead outputs belong to the symbol whose amplitude and phase appear
    // one cycle later, so that the tracker can reload its rings in time.
    output logic        lead_valid,
    output logic        lead_first,
    output logic        lead_restart,
    output logic [2:0]  lead_constellation,
    output logic [7:0]  lead_gain_radius,
    output logic [7:0]  lead_gain_phase,
    output logic [15:0] lead_noise,

    output logic [12:0] out_amplitude,
    output logic [11:0] out_phase
);

    import demap_arith_pkg::*;

    localparam int STAGES = CORDIC_STEPS / 2;

    typedef struct packed {
        logic signed [17:0] x;
        logic signed [17:0] y;
        logic        [15:0] z;
    } vector_t;

    typedef struct packed {
        logic        first;
        logic [2:0]  constellation;
        logic [7:0]  gain_radius;
        logic [7:0]  gain_phase;
        logic [15:0] noise;
    } meta_t;

    // Both updates use x and y from before the step.
    function automatic vector_t rotate(input vector_t v, input int step);
        vector_t result;
        if (!v.y[17]) begin
            result.x = v.x + (v.y >>> step);
            result.y = v.y - (v.x >>> step);
            result.z = v.z + cordic_angle(4'(step));
        end else begin
            result.x = v.x - (v.y >>> step);
            result.y = v.y + (v.x >>> step);
            result.z = v.z - cordic_angle(4'(step));
        end
        return result;
    endfunction

    // ========================================================================
    // Valid and restart bits
    // ========================================================================

    logic              input_valid;
    logic              input_restart;
    logic [STAGES-1:1] stage_valid;
    logic [STAGES-1:1] stage_restart;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid   <= 1'b0;
            input_restart <= 1'b0;
            stage_valid   <= '0;
            stage_restart <= '0;
        end else begin
            input_valid   <= in_valid;
            input_restart <= in_valid & in_restart;
            stage_valid   <= {stage_valid[STAGES-2:1], input_valid};
            stage_restart <= {stage_restart[STAGES-2:1], input_restart};
        end
    end

    // ========================================================================
    // Clock gate
    // ========================================================================

    logic pipe_enable;
    logic pipe_clk;

    assign pipe_enable = in_valid | input_valid | (|stage_valid);

    demap_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    // ========================================================================
    // Capture
    // ========================================================================

    logic signed [11:0] input_i;
    logic signed [11:0] input_q;
    logic               input_first;
    logic [2:0]         frame_constellation;
    logic [7:0]         frame_gain_radius;
    logic [7:0]         frame_gain_phase;
    logic [15:0]        frame_noise;

    // Frame parameters come with the first symbol of a frame only, so they
    // are held here for the rest of it.
    always_ff @(posedge pipe_clk) begin
        input_i     <= in_i;
        input_q     <= in_q;
        input_first <= in_first;
        if (in_valid && in_first) begin
            frame_constellation <= in_constellation;
            frame_gain_radius   <= in_gain_radius;
            frame_gain_phase    <= in_gain_phase;
            frame_noise         <= in_noise;
        end
    end

    // ========================================================================
    // Iterations, two per stage
    // ========================================================================

    vector_t start_vector;
    vector_t next_vector  [1:STAGES];
    vector_t stage_vector [1:STAGES-1];
    meta_t   stage_meta   [1:STAGES-1];

    always_comb begin
        if (input_i[11]) begin
            start_vector.x = -(18'(input_i) <<< 2);
            start_vector.y = -(18'(input_q) <<< 2);
            start_vector.z = 16'd32768;
        end else begin
            start_vector.x = 18'(input_i) <<< 2;
            start_vector.y = 18'(input_q) <<< 2;
            start_vector.z = 16'd0;
        end

        next_vector[1] = rotate(rotate(start_vector, 0), 1);
        for (int stage = 2; stage <= STAGES; stage++) begin
            next_vector[stage] = rotate(rotate(stage_vector[stage-1], 2 * stage - 2), 2 * stage - 1);
        end
    end

    always_ff @(posedge pipe_clk) begin
        stage_vector[1] <= next_vector[1];
        stage_meta[1]   <= '{first:         input_first,
                             constellation: frame_constellation,
                             gain_radius:   frame_gain_radius,
                             gain_phase:    frame_gain_phase,
                             noise:         frame_noise};
        for (int stage = 2; stage < STAGES; stage++) begin
            stage_vector[stage] <= next_vector[stage];
            stage_meta[stage]   <= stage_meta[stage-1];
        end
    end

    // ========================================================================
    // Amplitude and phase
    // ========================================================================

    logic signed [17:0] amplitude_round;
    logic        [11:0] phase_round;

    assign amplitude_round = (next_vector[STAGES].x + 18'sd2) >>> 2;
    assign phase_round     = 12'((next_vector[STAGES].z + 16'd8) >> 4);

    always_ff @(posedge pipe_clk) begin
        out_amplitude <= (amplitude_round > 18'sd8191) ? 13'd8191 : amplitude_round[12:0];
        out_phase     <= phase_round;
    end

    assign lead_valid         = stage_valid[STAGES-1];
    assign lead_restart       = stage_restart[STAGES-1];
    assign lead_first         = stage_meta[STAGES-1].first;
    assign lead_constellation = stage_meta[STAGES-1].constellation;
    assign lead_gain_radius   = stage_meta[STAGES-1].gain_radius;
    assign lead_gain_phase    = stage_meta[STAGES-1].gain_phase;
    assign lead_noise         = stage_meta[STAGES-1].noise;

endmodule
