// ============================================================================
// demap_snapshot_xfer.sv  Counter snapshot handshake from clk to hclk
// ============================================================================

module demap_snapshot_xfer (
    input  logic         hclk,
    input  logic         hreset_n,
    input  logic         sync_ready,
    input  logic         snapshot_write,
    output logic         snapshot_busy,
    output logic         snapshot_valid,
    output logic [159:0] snapshot,
    input  logic         clk,
    input  logic         count_reset_n,
    input  logic [159:0] counters
);

    logic         snapshot_request;
    logic         snapshot_ack_sync;
    logic         request_start;
    logic         request_done;

    logic         snapshot_request_sync;
    logic         snapshot_ack;
    logic         snapshot_capture;
    logic [159:0] counter_hold;

    // ========================================================================
    // hclk side
    // ========================================================================

    assign request_start = snapshot_busy & ~snapshot_request & ~snapshot_ack_sync & sync_ready;
    assign request_done  = snapshot_request & snapshot_ack_sync;

    // Request state
    always_ff @(posedge hclk) begin
        if (!hreset_n) begin
            snapshot_busy    <= 1'b0;
            snapshot_request <= 1'b0;
            snapshot_valid   <= 1'b0;
        end else begin
            if (snapshot_write & ~snapshot_busy) begin
                snapshot_busy <= 1'b1;
            end else if (request_done) begin
                snapshot_busy <= 1'b0;
            end
            if (request_start) begin
                snapshot_request <= 1'b1;
            end else if (request_done) begin
                snapshot_request <= 1'b0;
            end
            if (request_done) begin
                snapshot_valid <= 1'b1;
            end
        end
    end

    // Readable snapshot, without reset
    always_ff @(posedge hclk) begin
        if (request_done) begin
            snapshot <= counter_hold;
        end
    end

    demap_sync u_snapshot_ack_sync (
        .clk     (hclk),
        .reset_n (hreset_n),
        .d       (snapshot_ack),
        .q       (snapshot_ack_sync)
    );

    // ========================================================================
    // clk side
    // ========================================================================

    // The request synchronizer and the acknowledge have no reset, so that a core
    // reset between a capture and the hclk side's copy cannot start a second
    // capture while counter_hold is being copied. Both follow the request, so
    // they settle within three clk cycles from any start state. The capture is
    // gated by the counters' own registered reset, count_reset_n, not by the
    // asynchronously asserted core reset, so that the capture and the clearing
    // of the counters see a reset at the same edge and no capture is torn.
    demap_sync u_snapshot_request_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (snapshot_request),
        .q       (snapshot_request_sync)
    );

    assign snapshot_capture = snapshot_request_sync & ~snapshot_ack & count_reset_n;

    always_ff @(posedge clk) begin
        snapshot_ack <= snapshot_request_sync & (snapshot_ack | count_reset_n);
    end

    // Held counters
    always_ff @(posedge clk) begin
        if (snapshot_capture) begin
            counter_hold <= counters;
        end
    end

endmodule
