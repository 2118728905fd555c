// ============================================================================
// demap_config_xfer.sv  Configuration handshake from hclk to clk
// ============================================================================

module demap_config_xfer #(
    parameter logic [43:0] RESET_VALUE = '0
) (
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        bus_ready,
    input  logic        sync_ready,
    input  logic        config_write,
    input  logic [7:0]  gain_radius,
    input  logic [7:0]  gain_phase,
    input  logic [27:0] clip,
    output logic        config_busy,
    input  logic        clk,
    input  logic        core_reset_n,
    output logic [7:0]  core_gain_radius,
    output logic [7:0]  core_gain_phase,
    output logic [27:0] core_clip,
    output logic        core_config_ready
);

    logic        config_pending;
    logic        config_request;
    logic        config_ack_sync;
    logic        config_stale_sync;
    logic        handshake_idle;
    logic        transfer_start;
    logic [43:0] config_hold;

    logic        config_request_sync;
    logic        config_ack;
    logic        config_stale;
    logic        config_capture;

    // ========================================================================
    // hclk side
    // ========================================================================

    assign handshake_idle = ~config_request & ~config_ack_sync;
    assign transfer_start = config_pending & handshake_idle & sync_ready;

    // Request state
    // A transfer is due in the first cycle out of reset (bus_ready still low),
    // after every write, and while the core reports that it holds reset values.
    always_ff @(posedge hclk) begin
        if (!hreset_n) begin
            config_pending <= 1'b0;
            config_request <= 1'b0;
        end else begin
            config_pending <= (config_pending & ~transfer_start) | config_write | ~bus_ready
                            | (config_stale_sync & handshake_idle);
            if (transfer_start) begin
                config_request <= 1'b1;
            end else if (config_ack_sync) begin
                config_request <= 1'b0;
            end
        end
    end

    // Held configuration
    always_ff @(posedge hclk) begin
        if (transfer_start) begin
            config_hold <= {clip, gain_phase, gain_radius};
        end
    end

    assign config_busy = config_pending | config_request | config_stale_sync;

    demap_sync u_config_ack_sync (
        .clk     (hclk),
        .reset_n (hreset_n),
        .d       (config_ack),
        .q       (config_ack_sync)
    );

    demap_sync u_config_stale_sync (
        .clk     (hclk),
        .reset_n (hreset_n),
        .d       (config_stale),
        .q       (config_stale_sync)
    );

    // ========================================================================
    // clk side
    // ========================================================================

    // The request synchronizer keeps its state through a core reset, so that a
    // transfer in flight reaches the core copies while the core is still in reset.
    demap_sync u_config_request_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (config_request),
        .q       (config_request_sync)
    );

    assign config_capture = config_request_sync & ~config_ack;

    // Acknowledge and core copies
    // In reset the copies take the held configuration while a request is up, else
    // the reset values, and the acknowledge waits for the core to leave reset.
    // config_stale is set by a core reset and cleared by the next capture. A core
    // reset shorter than an hclk period can pass unseen by the hclk side, so the
    // configuration is sent again on this flag rather than on CORE_READY.
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            config_ack   <= 1'b0;
            config_stale <= 1'b1;
            if (config_request_sync) begin
                {core_clip, core_gain_phase, core_gain_radius} <= config_hold;
            end else begin
                {core_clip, core_gain_phase, core_gain_radius} <= RESET_VALUE;
            end
        end else begin
            config_ack <= config_request_sync;
            if (config_capture) begin
                config_stale <= 1'b0;
                {core_clip, core_gain_phase, core_gain_radius} <= config_hold;
            end
        end
    end

    // The core takes no symbol while its copies may differ from the registers.
    assign core_config_ready = ~config_stale;

endmodule
