// ----------------------------------------------------------------
// config_channel.sv : ring to core register transfer handshake
// ----------------------------------------------------------------

module config_channel (
    input  logic        ring_clock,
    input  logic        ring_reset_n,
    input  logic        send,
    input  logic [4:0]  send_code,
    input  logic [31:0] send_data,
    output logic        busy,

    input  logic        core_clock,
    input  logic        core_reset_n,
    input  logic        core_hold,
    output logic        write,
    output logic [4:0]  write_code,
    output logic [31:0] write_data
);

    logic        request;
    logic        request_sync;
    logic        acknowledge;
    logic        acknowledge_sync;
    logic [4:0]  held_code;
    logic [31:0] held_data;

    // ---------------------------------------------------------------
    // Ring side
    // ---------------------------------------------------------------

    bit_synchronizer #(
        .STAGES (2)
    ) u_acknowledge_sync (
        .clock (ring_clock),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign busy = request ^ acknowledge_sync;

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            request <= 1'b0;
        end else if (send) begin
            request <= ~request;
        end
    end

    // Held until the acknowledge returns
    always_ff @(posedge ring_clock) begin
        if (send) begin
            held_code <= send_code;
            held_data <= send_data;
        end
    end

    // ---------------------------------------------------------------
    // Core side
    // ---------------------------------------------------------------

    bit_synchronizer #(
        .STAGES (3)
    ) u_request_sync (
        .clock (core_clock),
        .d     (request),
        .q     (request_sync)
    );

    // Gated by the reset because a transfer cut by the reset would
    // otherwise show as a write for the whole reset. A transfer that
    // arrives during a memory test waits for its end.
    assign write = (request_sync ^ acknowledge) & core_reset_n & ~core_hold;

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            acknowledge <= 1'b0;
        end else if (write) begin
            acknowledge <= request_sync;
        end
    end

    // The held registers are still in the ring domain. They are stable
    // from the toggle of request until the acknowledge is seen there.
    assign write_code = held_code;
    assign write_data = held_data;

endmodule
