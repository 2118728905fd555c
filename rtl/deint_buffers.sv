// ============================================================================
// deint_buffers.sv  Two frame buffers of twelve SRAM banks
// ============================================================================

module deint_buffers (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_mode,

    input  logic                  write_valid,
    input  logic                  write_band,
    input  logic [3:0]            write_bank,
    input  logic [7:0]            write_address,
    input  logic [119:0]          write_data,

    input  logic                  read_valid,
    input  logic                  read_band,
    input  logic [3:0]            read_bank,
    input  logic [7:0]            read_address,
    output logic [23:0][119:0]    read_data
);

    for (genvar band = 0; band < 2; band++) begin : g_band

        logic         write_here;
        logic         read_here;
        logic         write_clock;
        logic [119:0] band_write_data;
        logic [7:0]   band_write_address;
        logic [7:0]   band_read_address;

        assign write_here = write_valid && (write_band == 1'(band));
        assign read_here  = read_valid && (read_band == 1'(band));

        // Band buses, one register per bit at the root
        demap_clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_here),
            .test_enable (scan_mode),
            .gated_clk   (write_clock)
        );

        always_ff @(posedge write_clock) begin
            band_write_data    <= write_data;
            band_write_address <= write_address;
        end

        always_ff @(posedge clk) begin
            if (read_here) begin
                band_read_address <= read_address;
            end
        end

        for (genvar bank = 0; bank < 12; bank++) begin : g_bank

            logic chip_enable;
            logic write_enable;

            // Bank strobes
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    chip_enable  <= 1'b0;
                    write_enable <= 1'b0;
                end else begin
                    chip_enable  <= (write_here && (write_bank == 4'(bank)))
                                 || (read_here && (read_bank == 4'(bank)));
                    write_enable <= write_here && (write_bank == 4'(bank));
                end
            end

            deint_sram_bank u_bank (
                .clk           (clk),
                .scan_mode     (scan_mode),
                .chip_enable   (chip_enable),
                .write_enable  (write_enable),
                .write_address (band_write_address),
                .read_address  (band_read_address),
                .write_data    (band_write_data),
                .read_data     (read_data[12 * band + bank])
            );

        end

    end

endmodule
