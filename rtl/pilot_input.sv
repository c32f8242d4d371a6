// ----------------------------------------------------------------
// pilot_input.sv : pilot stream port registers, skid buffer and pacing
// ----------------------------------------------------------------

module pilot_input #(
    parameter int LANES = 8
) (
    input  logic                 clock,
    input  logic                 reset_n,
    input  logic                 reset_next_n,
    input  logic                 scan_en,

    input  logic [255:0]         pilot_tdata,
    input  logic                 pilot_tvalid,
    output logic                 pilot_tready,
    input  logic                 pilot_tlast,
    input  logic [3:0]           pilot_tuser,

    input  logic                 config_valid,
    input  logic                 config_enable,

    output logic                 head_valid,
    output logic                 head_first,
    output logic                 head_last,
    output logic                 head_absent,
    output logic [1:0]           head_slot,
    output logic                 peek_first,
    output logic [1:0]           peek_slot,
    output logic                 intake_open,
    input  logic                 pop,
    input  logic                 take,
    input  logic                 takeable,
    input  logic                 start_accept,

    output logic [3:0][63:0]     antenna_data
);

    // ================================================================
    // Port registers
    // ================================================================

    logic [255:0] input_data;
    logic         input_valid;
    logic         input_ready;
    logic         input_last;
    logic [3:0]   input_user;
    logic         input_accepted;
    logic         input_pending;

    always_ff @(posedge clock) begin
        input_data  <= pilot_tdata;
        input_valid <= pilot_tvalid;
        input_ready <= pilot_tready;
        input_last  <= pilot_tlast;
        input_user  <= pilot_tuser;
    end

    assign input_accepted = input_valid && input_ready;

    // A beat that was offered but not accepted is still on the pins, since
    // the source must hold it until tready, so its flags can be read here.
    assign input_pending = input_valid && !input_ready;

    // ================================================================
    // Skid buffer
    // ================================================================

    logic [1:0][255:0] skid_data;
    logic [1:0]        skid_last;
    logic [1:0][3:0]   skid_user;
    logic [1:0]        skid_count;
    logic              skid_empty;
    logic              push;

    assign skid_empty = (skid_count == 2'd0);
    assign push       = input_accepted && !(skid_empty && pop);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count + 2'(push) - 2'(pop && !skid_empty);
        end
    end

    always_ff @(posedge clock) begin
        if (skid_count == 2'd2 && pop) begin
            skid_data[0] <= skid_data[1];
            skid_last[0] <= skid_last[1];
            skid_user[0] <= skid_user[1];
        end else if (push && (skid_empty || (skid_count == 2'd1 && pop))) begin
            skid_data[0] <= input_data;
            skid_last[0] <= input_last;
            skid_user[0] <= input_user;
        end
    end

    always_ff @(posedge clock) begin
        if (push && ((skid_count == 2'd1 && !pop) || skid_count == 2'd2)) begin
            skid_data[1] <= input_data;
            skid_last[1] <= input_last;
            skid_user[1] <= input_user;
        end
    end

    // ================================================================
    // Head of the buffer
    // ================================================================

    logic [255:0] head_data;
    logic [3:0]   head_user;

    assign head_valid  = !skid_empty || input_accepted;
    assign head_data   = skid_empty ? input_data : skid_data[0];
    assign head_user   = skid_empty ? input_user : skid_user[0];
    assign head_last   = skid_empty ? input_last : skid_last[0];
    assign head_first  = head_user[3];
    assign head_absent = head_user[2];
    assign head_slot   = head_user[1:0];

    // Per-antenna copy
    // Clocked only with a beat that can be taken. The late history hold is
    // left out of the enable, since it never stops a takeable beat
    // (history_hold_idle).
    logic copy_clock;

    clock_gate u_copy_gate (
        .clock       (clock),
        .enable      (takeable),
        .test_enable (scan_en),
        .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        antenna_data <= head_data;
    end

    // ================================================================
    // Symbol boundary
    // ================================================================

    // boundary is 1 while the next beat to arrive may open a symbol. Such a
    // beat is accepted only after it has been seen unaccepted on the pins
    // and its symbol has started, so the hold of a first beat happens
    // before acceptance and the symbol then streams without a stall. A
    // first beat seen inside a symbol, which cuts that symbol short, is
    // held the same way, because it may also be a last beat.
    logic boundary;
    logic boundary_now;
    logic boundary_after_pending;

    assign boundary_now           = input_accepted ? (input_last || (boundary && !input_user[3])) : boundary;
    assign boundary_after_pending = input_last || (boundary_now && !input_user[3]);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            boundary <= 1'b1;
        end else begin
            boundary <= boundary_now;
        end
    end

    assign peek_first = input_pending && !pilot_tready && input_user[3] && skid_empty;
    assign peek_slot  = input_user[1:0];

    // ================================================================
    // Product pacing
    // ================================================================

    logic pace_open;

    if (LANES == 8) begin : g_unpaced

        assign pace_open = 1'b1;

    end else begin : g_paced

        // The issue rule and limits of product_stream, which both copies
        // must share. A beat accepted on the pins is taken in the next cycle
        // and reaches the stream 5 cycles later, when it finds the items
        // that forecast gives.
        localparam logic [7:0] JOINABLE   = (LANES == 5) ? 8'b0001_1001 : 8'b0000_0001;
        localparam int         LAST_LIMIT = (LANES >= 5) ? 3 * LANES - 8 : 0;
        localparam int         ROOM_LIMIT = (8 % LANES == 0) ? 0 : 2 * LANES - 1;
        localparam int         LIMIT      = (LAST_LIMIT > ROOM_LIMIT) ? LAST_LIMIT : ROOM_LIMIT;
        localparam int         COUNT_BITS = $clog2(LIMIT + 9);

        function automatic logic [COUNT_BITS-1:0] advance(input logic [COUNT_BITS-1:0] count,
                                                          input logic                  arrive);
            if (count >= COUNT_BITS'(LANES)) begin
                return count + (arrive ? COUNT_BITS'(8) : '0) - COUNT_BITS'(LANES);
            end
            if (!arrive) begin
                return '0;
            end
            if (JOINABLE[count[2:0]]) begin
                return count + COUNT_BITS'(8 - LANES);
            end
            return COUNT_BITS'(8);
        endfunction

        logic [COUNT_BITS-1:0] forecast;

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                forecast <= '0;
            end else begin
                forecast <= advance(forecast, take);
            end
        end

        // Limits met by a beat accepted in the next cycle, by this cycle's
        // take (first index) and a beat accepted now (second index)
        logic [1:0][1:0] fits;
        logic [1:0]      rooms;

        always_comb begin
            for (int x = 0; x < 2; x++) begin
                for (int y = 0; y < 2; y++) begin
                    fits[x][y] = advance(advance(forecast, x[0]), y[0]) <= COUNT_BITS'(LAST_LIMIT);
                end
                rooms[x] = advance(advance(forecast, x[0]), 1'b0) <= COUNT_BITS'(ROOM_LIMIT);
            end
        end

        // A beat that waits on the pins shows whether it is a last beat.
        // After an accepted beat or an idle cycle the next one is unseen and
        // may be a last beat. A beat left in the skid buffer would be taken
        // late, so ready waits until the buffer drains. Ready also stays low
        // while the pins are idle, and after a first beat taken inside a
        // symbol, so that the beats after a gap, and the second beat of a
        // symbol that cuts another short, are seen before they are accepted.
        logic accepted_now;
        logic waiting_now;
        logic queued;

        assign accepted_now = pilot_tvalid && pilot_tready;
        assign waiting_now  = pilot_tvalid && !pilot_tready;
        assign queued       = (skid_count + 2'(push) - 2'(pop && !skid_empty)) != 2'd0;

        always_comb begin
            if (accepted_now) begin
                pace_open = fits[take][1];
            end else if (waiting_now && !pilot_tlast) begin
                pace_open = rooms[take];
            end else begin
                pace_open = fits[take][0];
            end
            if (queued || !pilot_tvalid || (accepted_now && pilot_tuser[3] && !boundary_now)) begin
                pace_open = 1'b0;
            end
        end

    end

    // ================================================================
    // Ready
    // ================================================================

    logic       admit;
    logic [2:0] occupancy;
    logic       room;
    logic       ready_next;

    // Boundary admission
    always_comb begin
        if (pilot_tready && input_pending) begin
            admit = !boundary_after_pending;
        end else if (pilot_tready) begin
            admit = !boundary_now;
        end else if (input_pending) begin
            admit = !input_user[3] || start_accept;
        end else begin
            admit = !boundary_now && !(pilot_tvalid && pilot_tuser[3]);
        end
    end

    // Ready is a flop, so a beat can still arrive in each of the next two
    // cycles. Two skid entries cover that if the head stalls from now on.
    assign occupancy = 3'(skid_count) + 3'(input_accepted) + 3'(pilot_tready) - 3'(pop);
    assign room      = (occupancy <= 3'd1);

    // Ready falls right after a last beat is taken from the pins, so that a
    // first beat offered in the next cycle waits on the pins, unaccepted,
    // until its symbol can start.
    logic last_on_pins;

    assign last_on_pins = pilot_tvalid && pilot_tready && pilot_tlast;
    assign intake_open  = reset_next_n && config_valid && config_enable;
    assign ready_next   = intake_open && room && admit && !last_on_pins && pace_open;

    always_ff @(posedge clock) begin
        pilot_tready <= ready_next;
    end

endmodule
