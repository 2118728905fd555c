// ============================================================================
// deint_sram_bank.sv  Frame buffer bank with its own clock gate
// ============================================================================

module deint_sram_bank (
    input  logic         clk,
    input  logic         scan_mode,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   write_address,
    input  logic [7:0]   read_address,
    input  logic [119:0] write_data,
    output logic [119:0] read_data
);

    logic         gated_clock;
    logic [127:0] macro_read;

    demap_clock_gate u_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clock)
    );

    fakeram_256x128 u_macro (
        .rd_out  (macro_read),
        .addr_in (write_enable ? write_address : read_address),
        .we_in   (write_enable),
        .wd_in   ({8'b0, write_data}),
        .clk     (gated_clock),
        .ce_in   (chip_enable)
    );

    assign read_data = macro_read[119:0];

endmodule
