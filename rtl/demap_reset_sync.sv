// ============================================================================
// demap_reset_sync.sv  Reset synchronizer, transparent in test mode
// ============================================================================

module demap_reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    input  logic scan_mode,
    output logic reset_n
);

    logic stage1;
    logic stage2;

    // Synchronizer stages
    always_ff @(posedge clk or negedge reset_n_async) begin
        if (!reset_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode bypass
    // stage2 | (scan_mode & reset_n_async) equals scan_mode ? reset_n_async : stage2,
    // because stage2 is clear while reset_n_async is low. It is one kit cell, so
    // that case analysis on scan_mode finds it after synthesis.
    AO21x2_ASAP7_75t_L u_bypass (
        .A1 (scan_mode),
        .A2 (reset_n_async),
        .B  (stage2),
        .Y  (reset_n)
    );

endmodule
