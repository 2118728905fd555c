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
    input  logic [11:0]                  frame_noise,
    input  logic [3:0]                   frame_clip,
    input  logic [3:0]                   frame_bits,

    input  logic                         in_valid,
    input  logic                         in_first,
    input  logic [CANDIDATES-1:0]        in_slot_valid,
    input  logic [CANDIDATES-1:0][19:0]  in_distance,
    input  logic [CANDIDATES-1:0][7:0]   in_label,

    output logic                         out_valid,
    output logic [39:0]                  out_llr
);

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

    logic near_valid;
    logic best_valid;
    logic scale_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            near_valid  <= 1'b0;
            best_valid  <= 1'b0;
            scale_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            near_valid  <= in_valid;
            best_valid  <= near_valid;
            scale_valid <= best_valid;
            out_valid   <= scale_valid;
        end
    end

    logic divide_busy;
    logic pipe_enable;
    logic frame_enable;
    logic pipe_clk;
    logic frame_clk;

    assign pipe_enable  = in_valid | near_valid | best_valid | scale_valid;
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
    logic [11:0] next_noise;
    logic [3:0]  next_clip;
    logic [3:0]  next_bits;
    logic        next_full;
    logic [17:0] next_threshold;

    logic [3:0]  divide_count;
    logic [11:0] divisor;
    logic [17:0] numerator;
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

    // Restoring division of CLIP << 14 by NOISE, two quotient bits a cycle
    always_comb begin
        logic [12:0] partial;
        remainder_next = remainder;
        quotient_next  = quotient;
        for (int step = 0; step < 2; step++) begin
            partial = {remainder_next, numerator[17 - step]};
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
            next_noise <= frame_noise;
            next_clip  <= frame_clip;
            next_bits  <= frame_bits;
            next_full  <= (frame_noise == 12'd0);
            divisor    <= frame_noise;
            numerator  <= {frame_clip, 14'd0};
            remainder  <= '0;
            quotient   <= '0;
        end else begin
            numerator <= {numerator[15:0], 2'b00};
            remainder <= remainder_next;
            quotient  <= quotient_next;
            if (divide_busy && divide_count == 4'd8) begin
                next_threshold <= quotient_next;
            end
        end
    end

    // ========================================================================
    // Nearest candidate, first levels
    // ========================================================================

    key_t       near_key   [FIRST_LEVELS+1][WIDTH];
    logic [7:0] near_label [FIRST_LEVELS+1][WIDTH];

    always_comb begin
        for (int node = 0; node < WIDTH; node++) begin
            if (node < CANDIDATES) begin
                near_key[0][node]   = {~in_slot_valid[node], in_distance[node]};
                near_label[0][node] = in_label[node];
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
        near_first      <= in_first;
        near_slot_valid <= in_slot_valid;
        near_distance   <= in_distance;
        near_label_all  <= in_label;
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

    logic [11:0] scale_noise;
    logic [3:0]  scale_clip;
    logic [3:0]  scale_bits;
    logic [17:0] scale_threshold;
    logic        scale_full;

    always_ff @(posedge pipe_clk) begin
        if (near_valid && near_first) begin
            scale_noise     <= next_noise;
            scale_clip      <= next_clip;
            scale_bits      <= next_bits;
            scale_threshold <= next_threshold;
            scale_full      <= next_full;
        end
    end

    // The per-bit magnitude is monotonic in the margin, so each candidate is
    // scaled first and the per-bit minima run on 4-bit magnitudes. Inside
    // the window the product stays below CLIP << 14, so it needs no clip and
    // 18 product bits are enough.
    logic [CANDIDATES-1:0][3:0] slot_magnitude;
    logic [CANDIDATES-1:0][7:0] slot_opposite;

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic        in_window;
            logic [17:0] product;
            in_window = scale_full | (~best_far[candidate] & (best_margin[candidate] <= scale_threshold));
            product   = best_margin[candidate] * scale_noise + 18'd8192;
            slot_magnitude[candidate] = in_window ? 4'(product >> 14) : scale_clip;
            slot_opposite[candidate]  = {BITS{best_slot_valid[candidate]}}
                                        & (best_label_all[candidate] ^ best_nearest_label);
        end
    end

    logic [7:0]                   scale_own;
    logic [CANDIDATES-1:0][3:0]   scale_magnitude;
    logic [CANDIDATES-1:0][7:0]   scale_opposite;

    always_ff @(posedge pipe_clk) begin
        scale_own       <= best_nearest_label;
        scale_magnitude <= slot_magnitude;
        scale_opposite  <= slot_opposite;
    end

    // ========================================================================
    // Per-bit minima, sign and output order
    // ========================================================================

    logic [3:0] output_clip;
    logic [3:0] output_bits;

    always_ff @(posedge pipe_clk) begin
        if (best_valid && best_first) begin
            output_clip <= scale_clip;
            output_bits <= scale_bits;
        end
    end

    logic [3:0]           bit_key [BITS][LEVELS+1][WIDTH];
    logic [BITS-1:0][4:0] bit_llr;

    always_comb begin
        for (int bit_index = 0; bit_index < BITS; bit_index++) begin
            logic [3:0] magnitude;
            for (int node = 0; node < WIDTH; node++) begin
                if (node < CANDIDATES && scale_opposite[node][bit_index]) begin
                    bit_key[bit_index][0][node] = scale_magnitude[node];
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
            bit_llr[bit_index] = scale_own[bit_index] ? 5'(5'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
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
