// ============================================================================
// lipari_demap.sv  Soft demapper and bit deinterleaver top level
// ============================================================================

module lipari_demap #(
    parameter int CANDIDATES = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    input  logic         sym_valid,
    input  logic         sym_sof,
    input  logic [11:0]  sym_i,
    input  logic [11:0]  sym_q,
    input  logic [7:0]   sym_modcod,
    input  logic [15:0]  sym_noise,

    output logic         llr_valid,
    input  logic         llr_ready,
    output logic [119:0] llr_data,
    output logic         llr_sof,
    output logic         llr_eof,
    output logic [7:0]   llr_modcod,

    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // First, last, abort and the PLS code without its pilot bit
    localparam int SIDE = 10;

    // Chains are stitched in the layout
    assign scan_out = 16'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_reset_n;
    logic bus_reset_n;

    demap_reset_sync u_core_reset (
        .clk           (clk),
        .reset_n_async (rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (core_reset_n)
    );

    demap_reset_sync u_bus_reset (
        .clk           (hclk),
        .reset_n_async (hresetn),
        .scan_mode     (scan_mode),
        .reset_n       (bus_reset_n)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    logic [7:0]  core_gain_radius;
    logic [7:0]  core_gain_phase;
    logic [27:0] core_clip;
    logic        core_config_ready;
    logic        count_reset_n;
    logic [31:0] count_frames_out;
    logic [31:0] count_frames_dropped;
    logic [31:0] count_frames_truncated;
    logic [31:0] count_frames_unsupported;
    logic [31:0] count_symbols_ignored;

    demap_regs u_regs (
        .hclk                     (hclk),
        .hreset_n                 (bus_reset_n),
        .hsel                     (hsel),
        .haddr                    (haddr),
        .htrans                   (htrans),
        .hwrite                   (hwrite),
        .hsize                    (hsize),
        .hwdata                   (hwdata),
        .hready                   (hready),
        .hreadyout                (hreadyout),
        .hresp                    (hresp),
        .hrdata                   (hrdata),
        .clk                      (clk),
        .core_reset_n             (core_reset_n),
        .core_gain_radius         (core_gain_radius),
        .core_gain_phase          (core_gain_phase),
        .core_clip                (core_clip),
        .core_config_ready        (core_config_ready),
        .count_reset_n            (count_reset_n),
        .count_frames_out         (count_frames_out),
        .count_frames_dropped     (count_frames_dropped),
        .count_frames_truncated   (count_frames_truncated),
        .count_frames_unsupported (count_frames_unsupported),
        .count_symbols_ignored    (count_symbols_ignored)
    );

    // ========================================================================
    // Frame control
    // ========================================================================

    logic            in_valid;
    logic            in_first;
    logic            in_restart;
    logic [2:0]      in_constellation;
    logic [3:0]      in_bits;
    logic [15:0]     in_noise;
    logic [3:0]      in_clip;
    logic [7:0]      in_gain_radius;
    logic [7:0]      in_gain_phase;
    logic [11:0]     in_i;
    logic [11:0]     in_q;
    logic [SIDE-1:0] in_side;

    logic            fill_request;
    logic [6:0]      fill_code;
    logic            fill_free;
    logic            fill_band;
    logic            fill_complete;
    logic            fill_release;
    logic            fill_done_band;

    logic            drain_ready;
    logic            drain_band;
    logic [6:0]      drain_code;
    logic            drain_take;
    logic            drain_done;
    logic            drain_done_band;
    logic            frame_sent;

    demap_frame #(
        .SIDE (SIDE)
    ) u_frame (
        .clk                      (clk),
        .rst_n                    (core_reset_n),
        .sym_valid                (sym_valid),
        .sym_sof                  (sym_sof),
        .sym_i                    (sym_i),
        .sym_q                    (sym_q),
        .sym_modcod               (sym_modcod),
        .sym_noise                (sym_noise),
        .core_gain_radius         (core_gain_radius),
        .core_gain_phase          (core_gain_phase),
        .core_clip                (core_clip),
        .config_ready             (core_config_ready),
        .in_valid                 (in_valid),
        .in_first                 (in_first),
        .in_restart               (in_restart),
        .in_constellation         (in_constellation),
        .in_bits                  (in_bits),
        .in_noise                 (in_noise),
        .in_clip                  (in_clip),
        .in_gain_radius           (in_gain_radius),
        .in_gain_phase            (in_gain_phase),
        .in_i                     (in_i),
        .in_q                     (in_q),
        .in_side                  (in_side),
        .fill_request             (fill_request),
        .fill_code                (fill_code),
        .fill_free                (fill_free),
        .fill_band                (fill_band),
        .fill_complete            (fill_complete),
        .fill_release             (fill_release),
        .fill_done_band           (fill_done_band),
        .drain_ready              (drain_ready),
        .drain_band               (drain_band),
        .drain_code               (drain_code),
        .drain_take               (drain_take),
        .drain_done               (drain_done),
        .drain_done_band          (drain_done_band),
        .frame_sent               (frame_sent),
        .count_frames_out         (count_frames_out),
        .count_frames_dropped     (count_frames_dropped),
        .count_frames_truncated   (count_frames_truncated),
        .count_frames_unsupported (count_frames_unsupported),
        .count_symbols_ignored    (count_symbols_ignored),
        .count_reset_n            (count_reset_n)
    );

    // ========================================================================
    // Demapper
    // ========================================================================

    logic            out_valid;
    logic [39:0]     out_llr;
    logic [SIDE-1:0] out_side;

    demap_datapath #(
        .CANDIDATES (CANDIDATES),
        .SIDE       (SIDE)
    ) u_datapath (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_mode        (scan_mode),
        .in_valid         (in_valid),
        .in_first         (in_first),
        .in_restart       (in_restart),
        .in_constellation (in_constellation),
        .in_bits          (in_bits),
        .in_noise         (in_noise),
        .in_clip          (in_clip),
        .in_gain_radius   (in_gain_radius),
        .in_gain_phase    (in_gain_phase),
        .in_i             (in_i),
        .in_q             (in_q),
        .in_side          (in_side),
        .out_valid        (out_valid),
        .out_llr          (out_llr),
        .out_side         (out_side)
    );

    // ========================================================================
    // Deinterleaver
    // ========================================================================

    logic               write_valid;
    logic               write_band;
    logic [3:0]         write_bank;
    logic [7:0]         write_address;
    logic [119:0]       write_data;
    logic               read_valid;
    logic               read_band;
    logic [3:0]         read_bank;
    logic [7:0]         read_address;
    logic [23:0][119:0] read_data;

    deint_pack #(
        .SIDE (SIDE)
    ) u_pack (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_mode      (scan_mode),
        .symbol_valid   (out_valid),
        .symbol_llr     (out_llr),
        .symbol_side    (out_side),
        .fill_request   (fill_request),
        .fill_code      (fill_code),
        .fill_free      (fill_free),
        .fill_band      (fill_band),
        .fill_complete  (fill_complete),
        .fill_release   (fill_release),
        .fill_done_band (fill_done_band),
        .write_valid    (write_valid),
        .write_band     (write_band),
        .write_bank     (write_bank),
        .write_address  (write_address),
        .write_data     (write_data)
    );

    deint_buffers u_buffers (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_mode     (scan_mode),
        .write_valid   (write_valid),
        .write_band    (write_band),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .read_valid    (read_valid),
        .read_band     (read_band),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    deint_drain u_drain (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_mode       (scan_mode),
        .drain_ready     (drain_ready),
        .drain_band      (drain_band),
        .drain_code      (drain_code),
        .drain_take      (drain_take),
        .drain_done      (drain_done),
        .drain_done_band (drain_done_band),
        .frame_sent      (frame_sent),
        .read_valid      (read_valid),
        .read_band       (read_band),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .read_data       (read_data),
        .llr_valid       (llr_valid),
        .llr_ready       (llr_ready),
        .llr_data        (llr_data),
        .llr_sof         (llr_sof),
        .llr_eof         (llr_eof),
        .llr_modcod      (llr_modcod)
    );

endmodule
