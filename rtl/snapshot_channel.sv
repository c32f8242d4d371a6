// ----------------------------------------------------------------
// snapshot_channel.sv : continuous core to ring status snapshot
// ----------------------------------------------------------------

module snapshot_channel #(
    parameter int WIDTH = 134
) (
    input  logic             ring_clock,
    input  logic             ring_reset_n,
    output logic             launch,
    output logic             load,
    output logic [WIDTH-1:0] view,

    input  logic             core_clock,
    input  logic             core_reset_n,
    input  logic [WIDTH-1:0] source
);

    logic             request;
    logic             request_sync;
    logic             acknowledge;
    logic             acknowledge_sync;
    logic             primed;
    logic             capture;
    logic [WIDTH-1:0] captured;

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

    // A new request leaves on the same edge that loads the previous one.
    assign launch = ~(request ^ acknowledge_sync);
    assign load   = launch & primed;

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            request <= 1'b0;
            primed  <= 1'b0;
        end else if (launch) begin
            request <= ~request;
            primed  <= 1'b1;
        end
    end

    always_ff @(posedge ring_clock) begin
        if (load) begin
            view <= captured;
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

    assign capture = request_sync ^ acknowledge;

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            acknowledge <= 1'b0;
        end else if (capture) begin
            acknowledge <= request_sync;
        end
    end

    always_ff @(posedge core_clock) begin
        if (capture) begin
            captured <= source;
        end
    end

endmodule
