// ============================================================================
// scan_kit_cells.sv  Kit cell models that Liberty cannot express
// ============================================================================

// verilator lint_off DECLFILENAME

// ============================================================================
// Integrated clock gate
// ============================================================================

module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// ============================================================================
// Tap cell
// ============================================================================

module TAPCELL_ASAP7_75t_L ();
endmodule
