// ============================================================================
// demap_minima.sv  Nearest candidate, per-bit minima and LLR scaling
// ============================================================================

module demap_minima #(
    parameter int CANDIDATES = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_mode,

    input  logic                         frame_load,
    input  logic [15:0]                  frame_noise,
    input  logic [3:0]                   frame_clip,
    input  logic [3:0]                   frame_bits,

    input  logic                         in_valid,
    input  logic                         in_first,
    input  logic [CANDIDATES-1:0]        in_slot_valid,
    input  logic [CANDIDATES-1:0][24:0]  in_distance,
    input  logic [CANDIDATES-1:0][7:0]   in_label,

    output logic                         out_valid,
    output logic [39:0]                  out_llr
);

    import demap_arith_pkg::*;

    function automatic int ceil_log2(input int value);
        int result;
        result = 0;
        while ((1 << result) < value) begin
            result++;
        end
        return result;
    endfunction

    localparam int LEVELS       = ceil_log2(CANDIDATES);
    localparam int WIDTH        = 1 << LEVELS;
    localparam int FIRST_LEVELS = (LEVELS > 3) ? 3 : LEVELS - 1;
    localparam int PARTIALS     = WIDTH >> FIRST_LEVELS;
    localparam int BITS         = 8;

    // Keys carry an empty flag above the distance, so that invalid slots
    // lose every comparison.
    typedef logic [20:0] key_t;

    // ========================================================================
    // Valid bits and clock gates
    // ========================================================================

    logic shift_valid;
    logic near_valid;
    logic best_valid;
    logic scale_valid;
    logic round_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            near_valid  <= 1'b0;
            best_valid  <= 1'b0;
            scale_valid <= 1'b0;
            round_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            shift_valid <= in_valid;
            near_valid  <= shift_valid;
            best_valid  <= near_valid;
            scale_valid <= best_valid;
            round_valid <= scale_valid;
            out_valid   <= round_valid;
        end
    end

    logic divide_busy;
    logic pipe_enable;
    logic frame_enable;
    logic pipe_clk;
    logic frame_clk;

    assign pipe_enable  = in_valid | shift_valid | near_valid | best_valid | scale_valid | round_valid;
    assign frame_enable = frame_load | divide_busy;

    demap_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    demap_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_enable),
        .test_enable (scan_mode),
        .gated_clk   (frame_clk)
    );

    // ========================================================================
    // Frame parameters and window threshold
    // ========================================================================

    // The next frame's parameters wait here until its first symbol reaches
    // the stages that use them, each of which keeps its own copy, because
    // that symbol can be captured while the previous frame is still in
    // flight.
    logic [3:0]  next_exponent;
    logic [11:0] next_mantissa;
    logic [3:0]  next_clip;
    logic [3:0]  next_bits;
    logic        next_full;
    logic [17:0] next_threshold;

    logic [3:0]  divide_count;
    logic        divide_capped;
    logic [11:0] divisor;
    logic [11:0] remainder;
    logic [17:0] quotient;
    logic [11:0] remainder_next;
    logic [17:0] quotient_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divide_busy  <= 1'b0;
            divide_count <= '0;
        end else if (frame_load) begin
            divide_busy  <= 1'b1;
            divide_count <= '0;
        end else if (divide_busy) begin
            divide_busy  <= (divide_count != 4'd8);
            divide_count <= divide_count + 4'd1;
        end
    end

    // Restoring division of CLIP << 21 by M, two quotient bits a cycle. The
    // quotient reaches 2^18 exactly when M <= 8 CLIP, and T is capped there,
    // so the division starts from the remainder 8 CLIP and yields the 18
    // quotient bits below.
    always_comb begin
        logic [12:0] partial;
        remainder_next = remainder;
        quotient_next  = quotient;
        for (int step = 0; step < 2; step++) begin
            partial = {remainder_next, 1'b0};
            if (partial >= {1'b0, divisor}) begin
                remainder_next = 12'(partial - {1'b0, divisor});
                quotient_next  = {quotient_next[16:0], 1'b1};
            end else begin
                remainder_next = partial[11:0];
                quotient_next  = {quotient_next[16:0], 1'b0};
            end
        end
    end

    always_ff @(posedge frame_clk) begin
        if (frame_load) begin
            next_exponent <= frame_noise[15:12];
            next_mantissa <= frame_noise[11:0];
            next_clip     <= (frame_noise[11:0] == 12'd0) ? 4'd0 : frame_clip;
            next_bits     <= frame_bits;
            next_full     <= (frame_noise[11:0] == 12'd0);
            divide_capped <= (frame_noise[11:0] <= {5'd0, frame_clip, 3'd0});
            divisor       <= frame_noise[11:0];
            remainder     <= {5'd0, frame_clip, 3'd0};
            quotient      <= '0;
        end else begin
            remainder <= remainder_next;
            quotient  <= quotient_next;
            if (divide_busy && divide_count == 4'd8) begin
                next_threshold <= divide_capped ? '1 : quotient_next;
            end
        end
    end

    // ========================================================================
    // Exponent shift of the distances
    // ========================================================================

    // The first symbol of a frame takes the exponent straight from the next
    // frame's copy, as nothing earlier marks its arrival here.
    logic [3:0] frame_exponent;
    logic [3:0] exponent;

    assign exponent = (in_valid && in_first) ? next_exponent : frame_exponent;

    always_ff @(posedge pipe_clk) begin
        if (in_valid && in_first) begin
            frame_exponent <= next_exponent;
        end
    end

    logic [CANDIDATES-1:0][19:0] scaled_distance;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic [24:0] shifted;
            shifted                    = in_distance[candidate] >> exponent;
            scaled_distance[candidate] = (shifted > 25'(DISTANCE_MAX)) ? DISTANCE_MAX : shifted[19:0];
        end
    end

    logic                         shift_first;
    logic [CANDIDATES-1:0]        shift_slot_valid;
    logic [CANDIDATES-1:0][19:0]  shift_distance;
    logic [CANDIDATES-1:0][7:0]   shift_label;

    always_ff @(posedge pipe_clk) begin
        shift_first      <= in_first;
        shift_slot_valid <= in_slot_valid;
        shift_distance   <= scaled_distance;
        shift_label      <= in_label;
    end

    // ========================================================================
    // Nearest candidate, first levels
    // ========================================================================

    key_t       near_key   [FIRST_LEVELS+1][WIDTH];
    logic [7:0] near_label [FIRST_LEVELS+1][WIDTH];

    always_comb begin
        for (int node = 0; node < WIDTH; node++) begin
            if (node < CANDIDATES) begin
                near_key[0][node]   = {~shift_slot_valid[node], shift_distance[node]};
                near_label[0][node] = shift_label[node];
            end else begin
                near_key[0][node]   = '1;
                near_label[0][node] = '0;
            end
        end
        for (int level = 1; level <= FIRST_LEVELS; level++) begin
            for (int node = 0; node < WIDTH; node++) begin
                if (node < (WIDTH >> level)) begin
                    if (near_key[level-1][2*node+1] < near_key[level-1][2*node]) begin
                        near_key[level][node]   = near_key[level-1][2*node+1];
                        near_label[level][node] = near_label[level-1][2*node+1];
                    end else begin
                        near_key[level][node]   = near_key[level-1][2*node];
                        near_label[level][node] = near_label[level-1][2*node];
                    end
                end else begin
                    near_key[level][node]   = '1;
                    near_label[level][node] = '0;
                end
            end
        end
    end

    logic                         near_first;
    key_t                         near_partial_key   [PARTIALS];
    logic [7:0]                   near_partial_label [PARTIALS];
    logic [CANDIDATES-1:0]        near_slot_valid;
    logic [CANDIDATES-1:0][19:0]  near_distance;
    logic [CANDIDATES-1:0][7:0]   near_label_all;

    always_ff @(posedge pipe_clk) begin
        near_first      <= shift_first;
        near_slot_valid <= shift_slot_valid;
        near_distance   <= shift_distance;
        near_label_all  <= shift_label;
        for (int node = 0; node < PARTIALS; node++) begin
            near_partial_key[node]   <= near_key[FIRST_LEVELS][node];
            near_partial_label[node] <= near_label[FIRST_LEVELS][node];
        end
    end

    // ========================================================================
    // Nearest candidate, last levels and margins
    // ========================================================================

    key_t       best_key   [LEVELS-FIRST_LEVELS+1][PARTIALS];
    logic [7:0] best_label [LEVELS-FIRST_LEVELS+1][PARTIALS];

    always_comb begin
        for (int node = 0; node < PARTIALS; node++) begin
            best_key[0][node]   = near_partial_key[node];
            best_label[0][node] = near_partial_label[node];
        end
        for (int level = 1; level <= LEVELS - FIRST_LEVELS; level++) begin
            for (int node = 0; node < PARTIALS; node++) begin
                if (node < (PARTIALS >> level)) begin
                    if (best_key[level-1][2*node+1] < best_key[level-1][2*node]) begin
                        best_key[level][node]   = best_key[level-1][2*node+1];
                        best_label[level][node] = best_label[level-1][2*node+1];
                    end else begin
                        best_key[level][node]   = best_key[level-1][2*node];
                        best_label[level][node] = best_label[level-1][2*node];
                    end
                end else begin
                    best_key[level][node]   = '1;
                    best_label[level][node] = '0;
                end
            end
        end
    end

    logic [CANDIDATES-1:0][17:0] slot_margin;
    logic [CANDIDATES-1:0]       slot_far;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic [19:0] margin;
            margin                 = near_distance[candidate] - best_key[LEVELS-FIRST_LEVELS][0][19:0];
            slot_margin[candidate] = margin[17:0];
            slot_far[candidate]    = (margin[19:18] != 2'b00);
        end
    end

    logic                         best_first;
    logic [7:0]                   best_nearest_label;
    logic [CANDIDATES-1:0]        best_slot_valid;
    logic [CANDIDATES-1:0]        best_far;
    logic [CANDIDATES-1:0][17:0]  best_margin;
    logic [CANDIDATES-1:0][7:0]   best_label_all;

    always_ff @(posedge pipe_clk) begin
        best_first         <= near_first;
        best_nearest_label <= best_label[LEVELS-FIRST_LEVELS][0];
        best_slot_valid    <= near_slot_valid;
        best_far           <= slot_far;
        best_margin        <= slot_margin;
        best_label_all     <= near_label_all;
    end

    // ========================================================================
    // Window and scaling per candidate
    // ========================================================================

    logic [11:0] scale_mantissa;
    logic [3:0]  scale_clip;
    logic [3:0]  scale_bits;
    logic [17:0] scale_threshold;
    logic        scale_full;

    always_ff @(posedge pipe_clk) begin
        if (near_valid && near_first) begin
            scale_mantissa  <= next_mantissa;
            scale_clip      <= next_clip;
            scale_bits      <= next_bits;
            scale_threshold <= next_threshold;
            scale_full      <= next_full;
        end
    end

    // The per-bit magnitude is monotonic in the margin, so each candidate is
    // scaled first and the per-bit minima run on 4-bit magnitudes. The
    // product is split at bit 6 of M over two stages. Inside the window it
    // is at most CLIP << 21, so the upper part needs 19 bits, and the lower
    // part is added without its six low bits, which cannot carry.
    logic [CANDIDATES-1:0]        slot_inside;
    logic [CANDIDATES-1:0][18:0]  slot_upper;
    logic [CANDIDATES-1:0][17:0]  slot_lower;
    logic [CANDIDATES-1:0][7:0]   slot_opposite;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic [23:0] lower;
            slot_inside[candidate]   = scale_full
                                       | (~best_far[candidate] & (best_margin[candidate] <= scale_threshold));
            slot_upper[candidate]    = 19'(best_margin[candidate] * scale_mantissa[11:6]);
            lower                    = best_margin[candidate] * scale_mantissa[5:0];
            slot_lower[candidate]    = 18'(lower >> 6);
            slot_opposite[candidate] = {BITS{best_slot_valid[candidate]}}
                                       & (best_label_all[candidate] ^ best_nearest_label);
        end
    end

    logic                         scale_first;
    logic [7:0]                   scale_own;
    logic [CANDIDATES-1:0]        scale_inside;
    logic [CANDIDATES-1:0][18:0]  scale_upper;
    logic [CANDIDATES-1:0][17:0]  scale_lower;
    logic [CANDIDATES-1:0][7:0]   scale_opposite;

    always_ff @(posedge pipe_clk) begin
        scale_first    <= best_first;
        scale_own      <= best_nearest_label;
        scale_inside   <= slot_inside;
        scale_upper    <= slot_upper;
        scale_lower    <= slot_lower;
        scale_opposite <= slot_opposite;
    end

    // ========================================================================
    // Rounding to magnitudes
    // ========================================================================

    logic [3:0] round_clip;
    logic [3:0] round_bits;

    always_ff @(posedge pipe_clk) begin
        if (best_valid && best_first) begin
            round_clip <= scale_clip;
            round_bits <= scale_bits;
        end
    end

    // (margin * M + 2^20) >> 21, from the two parts shifted down by 6
    logic [CANDIDATES-1:0][3:0] slot_magnitude;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic [18:0] sum;
            sum                       = scale_upper[candidate] + 19'(scale_lower[candidate]) + 19'd16384;
            slot_magnitude[candidate] = scale_inside[candidate] ? 4'(sum >> 15) : round_clip;
        end
    end

    logic [7:0]                   round_own;
    logic [CANDIDATES-1:0][3:0]   round_magnitude;
    logic [CANDIDATES-1:0][7:0]   round_opposite;

    always_ff @(posedge pipe_clk) begin
        round_own       <= scale_own;
        round_magnitude <= slot_magnitude;
        round_opposite  <= scale_opposite;
    end

    // ========================================================================
    // Per-bit minima, sign and output order
    // ========================================================================

    logic [3:0] output_clip;
    logic [3:0] output_bits;

    always_ff @(posedge pipe_clk) begin
        if (scale_valid && scale_first) begin
            output_clip <= round_clip;
            output_bits <= round_bits;
        end
    end

    logic [3:0]           bit_key [BITS][LEVELS+1][WIDTH];
    logic [BITS-1:0][4:0] bit_llr;

    always_comb begin
        for (int bit_index = 0; bit_index < BITS; bit_index++) begin
            logic [3:0] magnitude;
            for (int node = 0; node < WIDTH; node++) begin
                if (node < CANDIDATES && round_opposite[node][bit_index]) begin
                    bit_key[bit_index][0][node] = round_magnitude[node];
                end else begin
                    bit_key[bit_index][0][node] = 4'hf;
                end
            end
            for (int level = 1; level <= LEVELS; level++) begin
                for (int node = 0; node < WIDTH; node++) begin
                    if (node >= (WIDTH >> level)) begin
                        bit_key[bit_index][level][node] = 4'hf;
                    end else if (bit_key[bit_index][level-1][2*node+1] < bit_key[bit_index][level-1][2*node]) begin
                        bit_key[bit_index][level][node] = bit_key[bit_index][level-1][2*node+1];
                    end else begin
                        bit_key[bit_index][level][node] = bit_key[bit_index][level-1][2*node];
                    end
                end
            end
            magnitude = (bit_key[bit_index][LEVELS][0] < output_clip) ? bit_key[bit_index][LEVELS][0] : output_clip;
            bit_llr[bit_index] = round_own[bit_index] ? 5'(5'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
        end
    end

    // LLR b is label bit (bits - 1 - b).
    logic [39:0] output_llr;

    always_comb begin
        output_llr = '0;
        for (int llr_index = 0; llr_index < BITS; llr_index++) begin
            for (int bit_index = 0; bit_index < BITS; bit_index++) begin
                if (4'(llr_index + bit_index + 1) == output_bits) begin
                    output_llr[5*llr_index +: 5] = bit_llr[bit_index];
                end
            end
        end
    end

    always_ff @(posedge pipe_clk) begin
        out_llr <= output_llr;
    end

endmodule
