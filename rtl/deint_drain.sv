// ============================================================================
// deint_drain.sv  Frame buffer read-out to the LLR port
// ============================================================================

module deint_drain (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_mode,

    input  logic               drain_ready,
    input  logic               drain_band,
    input  logic [6:0]         drain_code,
    output logic               drain_take,
    output logic               drain_done,
    output logic               drain_done_band,
    output logic               frame_sent,

    output logic               read_valid,
    output logic               read_band,
    output logic [3:0]         read_bank,
    output logic [7:0]         read_address,
    input  logic [23:0][119:0] read_data,

    output logic               llr_valid,
    input  logic               llr_ready,
    output logic [119:0]       llr_data,
    output logic               llr_sof,
    output logic               llr_eof,
    output logic [7:0]         llr_modcod
);

    // Words in flight from the request to the port, the port register included
    localparam int DEPTH   = 5;
    localparam int ENTRIES = DEPTH - 1;

    typedef struct packed {
        logic         sof;
        logic         eof;
        logic [6:0]   code;
        logic [119:0] data;
    } beat_t;

    // ========================================================================
    // Read sequencer
    // ========================================================================

    logic             active;
    logic             band;
    logic [3:0]       bank;
    logic [7:0]       address;
    logic [6:0]       code;
    logic [2:0]       outstanding;
    logic             leave;
    logic             issue;
    logic             at_end;

    // A read is issued only when the skid buffer can take its word, so
    // llr_ready stays off the read path
    assign issue  = active && (outstanding != 3'(DEPTH));
    assign at_end = (bank == 4'd11) && (address == 8'd224);

    // Take the next frame in the cycle of the last read
    assign drain_take = drain_ready && (!active || (issue && at_end));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (drain_take) begin
            active <= 1'b1;
        end else if (issue && at_end) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_take) begin
            band    <= drain_band;
            code    <= drain_code;
            bank    <= 4'd0;
            address <= 8'd0;
        end else if (issue) begin
            if (bank == 4'd11) begin
                bank    <= 4'd0;
                address <= address + 8'd1;
            end else begin
                bank    <= bank + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + 3'(issue) - 3'(leave);
        end
    end

    assign read_valid   = issue;
    assign read_band    = band;
    assign read_bank    = bank;
    assign read_address = address;

    // ========================================================================
    // Read pipeline
    // ========================================================================

    logic        request_valid;
    logic        request_sof;
    logic        request_eof;
    logic [6:0]  request_code;
    logic        request_band;
    logic [3:0]  request_bank;

    logic        macro_valid;
    logic        macro_sof;
    logic        macro_eof;
    logic [6:0]  macro_code;
    logic [23:0] macro_select;
    logic [119:0] selected;

    // Request, registered with the bank strobes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            request_sof  <= (bank == 4'd0) && (address == 8'd0);
            request_eof  <= at_end;
            request_code <= code;
            request_band <= band;
            request_bank <= bank;
        end
    end

    // The buffer is free once the macro has read its last word
    assign drain_done      = request_valid && request_eof;
    assign drain_done_band = request_band;

    // Macro access
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_valid  <= 1'b0;
            macro_select <= '0;
        end else begin
            macro_valid <= request_valid;
            for (int index = 0; index < 24; index++) begin
                macro_select[index] <= request_valid
                                    && (request_band == 1'(index / 12))
                                    && (request_bank == 4'(index % 12));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid) begin
            macro_sof  <= request_sof;
            macro_eof  <= request_eof;
            macro_code <= request_code;
        end
    end

    // Bank multiplexer
    always_comb begin
        selected = '0;
        for (int index = 0; index < 24; index++) begin
            selected = selected | (read_data[index] & {120{macro_select[index]}});
        end
    end

    // ========================================================================
    // Skid buffer
    // ========================================================================

    beat_t              entry [ENTRIES];
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] write_pointer;
    logic [ENTRIES-1:0] read_pointer;
    beat_t              head;
    logic               advance;
    logic               forward;

    // The multiplexer output is registered straight into the entry
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic  entry_clock;
        beat_t stored;

        demap_clock_gate u_gate (
            .clk         (clk),
            .enable      (macro_valid && write_pointer[index]),
            .test_enable (scan_mode),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored.sof  <= macro_sof;
            stored.eof  <= macro_eof;
            stored.code <= macro_code;
            stored.data <= selected;
        end

        assign entry[index] = stored;
    end

    always_comb begin
        head = '0;
        for (int index = 0; index < ENTRIES; index++) begin
            if (read_pointer[index]) begin
                head = head | entry[index];
            end
        end
    end

    assign advance = !llr_valid || llr_ready;
    assign forward = advance && ((entry_valid & read_pointer) != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= '0;
            write_pointer <= ENTRIES'(1);
            read_pointer  <= ENTRIES'(1);
        end else begin
            entry_valid <= (entry_valid & ~(read_pointer & {ENTRIES{forward}}))
                         | (write_pointer & {ENTRIES{macro_valid}});
            if (macro_valid) begin
                write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
            end
            if (forward) begin
                read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
            end
        end
    end

    // ========================================================================
    // Port, registered and zero between beats
    // ========================================================================

    logic [6:0] port_code;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            llr_data  <= '0;
            llr_sof   <= 1'b0;
            llr_eof   <= 1'b0;
            port_code <= '0;
        end else if (advance) begin
            llr_valid <= forward;
            llr_data  <= forward ? head.data : '0;
            llr_sof   <= forward && head.sof;
            llr_eof   <= forward && head.eof;
            port_code <= forward ? head.code : '0;
        end
    end

    assign llr_modcod = {port_code, 1'b0};
    assign leave      = llr_valid && llr_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_sent <= 1'b0;
        end else begin
            frame_sent <= leave && llr_eof;
        end
    end

endmodule
