// ----------------------------------------------------------------
// start_idle_channel.sv : spacing of core writes from the ring
// ----------------------------------------------------------------

// Both clocks are free, so every ratio and phase is covered. The crossing
// starts cleared, as a reset of the length in the plan leaves it, and no
// reset follows. The ring sends only while the channel is not busy, as
// every send of ring_node is gated by config_busy.
module start_idle_channel #(
    parameter int WRITE_SPACE = 3
) (
    input  logic        ring_clock,
    input  logic        core_clock,
    input  logic        send,
    input  logic [4:0]  send_code,
    input  logic [31:0] send_data,
    input  logic        core_hold
);
    logic        busy;
    logic        write;
    logic [4:0]  write_code;
    logic [31:0] write_data;

    config_channel u_channel (
        .ring_clock   (ring_clock),
        .ring_reset_n (1'b1),
        .send         (send),
        .send_code    (send_code),
        .send_data    (send_data),
        .busy         (busy),
        .core_clock   (core_clock),
        .core_reset_n (1'b1),
        .core_hold    (core_hold),
        .write        (write),
        .write_code   (write_code),
        .write_data   (write_data)
    );

    // Cleared crossing
    logic start = 1'b1;

    always_ff @(posedge core_clock) start <= 1'b0;

    always_comb begin
        if (start) begin
            cleared : assume (!u_channel.request && !u_channel.acknowledge
                              && u_channel.u_request_sync.stage == '0
                              && u_channel.u_acknowledge_sync.stage == '0);
        end
        send_when_free : assume (!(send && busy));
    end

    // Writes in the last WRITE_SPACE - 1 core cycles
    logic [WRITE_SPACE-2:0] recent_write = '0;
    logic                   written = 1'b0;
    logic [2:0]             since_write = '0;

    always_ff @(posedge core_clock) begin
        recent_write <= {recent_write, write};
        written      <= written || write;
        if (write) begin
            since_write <= '0;
        end else if (since_write != 3'd7) begin
            since_write <= since_write + 3'd1;
        end

        write_spacing : assert (!(write && |recent_write));
        closest_write : cover (write && written && since_write == 3'd3);
    end
endmodule
