// ============================================================================
// deint_pack.sv  Column packer and frame buffer write queue
// ============================================================================

module deint_pack
    import demap_modcod_pkg::*;
#(
    parameter int SIDE = 10
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,

    input  logic            symbol_valid,
    input  logic [39:0]     symbol_llr,
    input  logic [SIDE-1:0] symbol_side,

    output logic            fill_request,
    output logic [6:0]      fill_code,
    input  logic            fill_free,
    input  logic            fill_band,
    output logic            fill_complete,
    output logic            fill_release,
    output logic            fill_done_band,

    output logic            write_valid,
    output logic            write_band,
    output logic [3:0]      write_bank,
    output logic [7:0]      write_address,
    output logic [119:0]    write_data
);

    // Rows per column of each order class
    localparam int ROWS [7]    = '{32400, 21600, 16200, 12960, 10800, 9258, 8100};
    localparam int COLUMNS [7] = '{1, 3, 4, 5, 6, 7, 8};

    function automatic int start_slot_of(input logic [2:0] order_class, input int column);
        return (column * ROWS[order_class]) % 24;
    endfunction

    function automatic int first_word_of(input logic [2:0] order_class, input int column);
        return (column * ROWS[order_class] + 23) / 24;
    endfunction

    // Lowest slot that a column's head can hold, 24 for a column without one
    function automatic int head_low_of(input int column);
        int low;
        low = 24;
        for (int order_class = 0; order_class < 7; order_class++) begin
            if ((column < COLUMNS[order_class])
                    && (start_slot_of(3'(order_class), column) != 0)
                    && (start_slot_of(3'(order_class), column) < low)) begin
                low = start_slot_of(3'(order_class), column);
            end
        end
        return low;
    endfunction

    // ========================================================================
    // Input stage and frame parameters
    // ========================================================================

    logic        input_valid;
    logic [2:0]  input_marker;
    logic [6:0]  input_code;
    logic [39:0] input_llr;

    // Register the datapath outputs before any decoding
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid  <= 1'b0;
            input_marker <= 3'b000;
        end else begin
            input_valid  <= symbol_valid;
            input_marker <= symbol_side[2:0];
        end
    end

    always_ff @(posedge clk) begin
        input_code <= symbol_side[SIDE-1:3];
        input_llr  <= symbol_llr;
    end

    logic        valid;
    logic        last;
    logic        abort;
    logic [39:0] llr;
    logic [2:0]  order_class;
    logic [6:0]  code;
    logic [2:0]  source [8];
    logic        qpsk;
    logic [7:0]  active;
    logic [7:0]  straddles;

    modcod_t     incoming;
    logic        incoming_first;
    logic        incoming_qpsk;
    logic [2:0]  incoming_perm [8];

    assign incoming       = modcod_lookup({input_code, 1'b0});
    assign incoming_first = input_valid && input_marker[0];
    assign incoming_qpsk  = (incoming.order_class == 3'd0);

    assign incoming_perm[0] = incoming.perm0;
    assign incoming_perm[1] = incoming.perm1;
    assign incoming_perm[2] = incoming.perm2;
    assign incoming_perm[3] = incoming.perm3;
    assign incoming_perm[4] = incoming.perm4;
    assign incoming_perm[5] = incoming.perm5;
    assign incoming_perm[6] = incoming.perm6;
    assign incoming_perm[7] = incoming.perm7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            last  <= 1'b0;
            abort <= 1'b0;
        end else begin
            valid <= input_valid;
            last  <= input_valid && input_marker[1];
            abort <= input_marker[2];
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid) begin
            llr <= input_llr;
        end
    end

    // Column c takes the bit b whose column index perm[b] is c
    always_ff @(posedge clk) begin
        if (incoming_first) begin
            order_class <= incoming.order_class;
            qpsk        <= incoming_qpsk;
            code        <= input_code;
            for (int column = 0; column < 8; column++) begin
                active[column]    <= incoming_qpsk ? (column == 0) : (4'(column) < incoming.bits);
                straddles[column] <= !incoming_qpsk && (4'(column + 1) < incoming.bits);
                source[column]    <= 3'd0;
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    if ((4'(bit_index) < incoming.bits)
                            && (incoming_perm[bit_index] == 3'(column))) begin
                        source[column] <= 3'(bit_index);
                    end
                end
            end
        end
    end

    // ========================================================================
    // Column assembly
    // ========================================================================

    logic [7:0]   push;
    logic [7:0]   pending_valid;
    logic [7:0]   pop_select;
    logic         flush;
    logic [119:0] pending_data [8];
    logic [3:0]   pending_bank [8];
    logic [7:0]   pending_address [8];

    logic [4:0]   start_slot [8];
    logic [4:0]   assembled [8][24];
    logic [4:0]   head [8][24];

    for (genvar column = 0; column < 8; column++) begin : g_column

        localparam int HEAD_LOW = head_low_of(column);

        logic [4:0]  start_options [8];
        logic [3:0]  bank_options [8];
        logic [7:0]  address_options [8];
        logic [4:0]  first_slot;
        logic [3:0]  first_bank;
        logic [7:0]  first_address;

        logic [4:0]  slot_index;
        logic        in_head;
        logic [3:0]  bank;
        logic [7:0]  address;
        logic        complete;
        logic        straddle;
        logic [4:0]  routed;
        logic [4:0]  merged [24];

        // Per-class constants
        for (genvar class_index = 0; class_index < 8; class_index++) begin : g_class
            if (class_index < 7) begin : g_used
                localparam int WORD = first_word_of(3'(class_index), column);
                assign start_options[class_index]   = 5'(start_slot_of(3'(class_index), column));
                assign bank_options[class_index]    = 4'(WORD % 12);
                assign address_options[class_index] = 8'(WORD / 12);
            end else begin : g_unused
                assign start_options[class_index]   = 5'd0;
                assign bank_options[class_index]    = 4'd0;
                assign address_options[class_index] = 8'd0;
            end
        end

        assign start_slot[column] = start_options[order_class];
        assign first_slot         = start_options[incoming.order_class];
        assign first_bank         = bank_options[incoming.order_class];
        assign first_address      = address_options[incoming.order_class];

        assign routed = llr[5 * source[column] +: 5];

        // The word is complete when its slot 23 arrives
        assign complete = valid && active[column]
                       && (qpsk ? (slot_index == 5'd22) : (slot_index == 5'd23));

        // A column ending inside a word leaves its low part for the next column's head
        assign straddle = valid && last && straddles[column] && !complete;

        assign push[column] = (complete && !in_head) || straddle;

        // Slot writes, QPSK fills two slots a symbol in arrival order
        for (genvar slot = 0; slot < 24; slot++) begin : g_slot
            logic [4:0] value;

            if (column == 0) begin : g_arrival
                assign value = !qpsk ? routed
                             : ((slot % 2) == 1) ? llr[9:5] : llr[4:0];
            end else begin : g_column_order
                assign value = routed;
            end

            // Slot 23 completes the word and is never stored
            if (slot < 23) begin : g_store
                logic       write_here;
                logic [4:0] stored;

                if (column == 0) begin : g_arrival
                    assign write_here = valid && active[column]
                                     && (qpsk ? (slot_index[4:1] == 4'(slot / 2))
                                              : (slot_index == 5'(slot)));
                end else begin : g_column_order
                    assign write_here = valid && active[column] && (slot_index == 5'(slot));
                end

                always_ff @(posedge clk) begin
                    if (write_here) begin
                        stored <= value;
                    end
                end

                assign assembled[column][slot] = write_here ? value : stored;
            end else begin : g_last_slot
                assign assembled[column][slot] = value;
            end

            // Straddling word: the next column's head above its start slot
            if ((column < 7) && (slot >= head_low_of(column + 1))) begin : g_merge
                assign merged[slot] = (straddle && (5'(slot) >= start_slot[column + 1]))
                                    ? head[column + 1][slot] : assembled[column][slot];
            end else begin : g_plain
                assign merged[slot] = assembled[column][slot];
            end

        end

        // Head, the column's first rows above its start slot
        if (HEAD_LOW < 24) begin : g_head
            logic       head_clock;
            logic [4:0] held [HEAD_LOW:23];

            demap_clock_gate u_gate (
                .clk         (clk),
                .enable      (complete && in_head),
                .test_enable (scan_mode),
                .gated_clk   (head_clock)
            );

            always_ff @(posedge head_clock) begin
                for (int slot = HEAD_LOW; slot < 24; slot++) begin
                    held[slot] <= assembled[column][slot];
                end
            end

            for (genvar slot = HEAD_LOW; slot < 24; slot++) begin : g_slot
                assign head[column][slot] = held[slot];
            end
        end

        // Column position, set up as the first symbol enters
        always_ff @(posedge clk) begin
            if (incoming_first) begin
                slot_index <= first_slot;
                in_head    <= (first_slot != 5'd0);
                bank       <= first_bank;
                address    <= first_address;
            end else if (valid) begin
                if (complete) begin
                    slot_index <= 5'd0;
                end else begin
                    slot_index <= slot_index + (qpsk ? 5'd2 : 5'd1);
                end
                in_head <= in_head && !complete;
                if (push[column] && !straddle) begin
                    if (bank == 4'd11) begin
                        bank    <= 4'd0;
                        address <= address + 8'd1;
                    end else begin
                        bank    <= bank + 4'd1;
                    end
                end
            end
        end

        // Write queue entry
        logic         pending_clock;
        logic [119:0] entry_data;
        logic [3:0]   entry_bank;
        logic [7:0]   entry_address;

        demap_clock_gate u_pending_gate (
            .clk         (clk),
            .enable      (push[column]),
            .test_enable (scan_mode),
            .gated_clk   (pending_clock)
        );

        always_ff @(posedge pending_clock) begin
            for (int slot = 0; slot < 24; slot++) begin
                entry_data[5 * slot +: 5] <= merged[slot];
            end
            entry_bank    <= bank;
            entry_address <= address;
        end

        assign pending_data[column]    = entry_data;
        assign pending_bank[column]    = entry_bank;
        assign pending_address[column] = entry_address;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending_valid[column] <= 1'b0;
            end else if (push[column]) begin
                pending_valid[column] <= 1'b1;
            end else if (flush || pop_select[column]) begin
                pending_valid[column] <= 1'b0;
            end
        end

    end

    // ========================================================================
    // Write queue
    // ========================================================================

    logic busy;
    logic closing;
    logic requested;
    logic granted;
    logic band;
    logic pop;
    logic granted_now;
    logic band_now;
    logic finished;

    // A frame that has queued words owns the writer until they are written
    assign flush = abort && busy && !closing;
    assign pop   = (pending_valid != 8'd0) && !flush;

    always_comb begin
        pop_select = 8'd0;
        for (int column = 7; column >= 0; column--) begin
            if (pending_valid[column]) begin
                pop_select = 8'd0;
                pop_select[column] = pop;
            end
        end
    end

    // The buffer is requested with the frame's first write
    assign fill_request = pop && !requested;
    assign fill_code    = code;
    assign granted_now  = requested ? granted : (fill_request && fill_free);
    assign band_now     = requested ? band : fill_band;

    assign finished = closing && ((pending_valid & ~pop_select) == 8'd0);

    assign fill_complete  = finished && granted_now;
    assign fill_release   = flush && granted;
    assign fill_done_band = band_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            closing   <= 1'b0;
            requested <= 1'b0;
            granted   <= 1'b0;
        end else if (flush || finished) begin
            busy      <= 1'b0;
            closing   <= 1'b0;
            requested <= 1'b0;
            granted   <= 1'b0;
        end else begin
            if (push != 8'd0) begin
                busy <= 1'b1;
            end
            if (valid && last && (busy || (push != 8'd0))) begin
                closing <= 1'b1;
            end
            if (fill_request) begin
                requested <= 1'b1;
                granted   <= fill_free;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_request) begin
            band <= fill_band;
        end
    end

    // Buffer write port
    always_comb begin
        write_data    = '0;
        write_bank    = '0;
        write_address = '0;
        for (int column = 0; column < 8; column++) begin
            if (pop_select[column]) begin
                write_data    = write_data | pending_data[column];
                write_bank    = write_bank | pending_bank[column];
                write_address = write_address | pending_address[column];
            end
        end
    end

    assign write_valid = pop && granted_now;
    assign write_band  = band_now;

endmodule
