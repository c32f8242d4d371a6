// ----------------------------------------------------------------
// product_stream.sv : spreads pair products over the lanes
// ----------------------------------------------------------------

module product_stream #(
    parameter int LANES = 8
) (
    input  logic                     clock,
    input  logic                     reset_n,
    input  logic                     beat_taken,
    input  logic                     estimate_valid,
    input  logic [8:0]               estimate_index,
    input  logic                     estimate_last,
    input  logic                     estimate_pair_valid,
    input  logic                     estimate_qualified,
    input  logic [1:0][3:0][23:0]    estimate,
    input  logic [1:0][3:0][24:0]    previous,
    output logic                     hold,
    output logic [LANES-1:0]         lane_valid,
    output logic [LANES-1:0][23:0]   lane_current,
    output logic [LANES-1:0][23:0]   lane_previous,
    input  logic [LANES-1:0][23:0]   lane_real,
    input  logic [LANES-1:0][23:0]   lane_imag,
    output logic                     slice_valid,
    output logic                     slice_first,
    output logic                     products_valid,
    output logic [1:0][3:0][23:0]    products_real,
    output logic [1:0][3:0][23:0]    products_imag,
    output logic [1:0]               products_counted,
    output logic [8:0]               products_index,
    output logic                     products_last
);

    localparam int LANE_STAGES = 3;

    // Per-pair tag: {counted[1:0], last, index[8:0]}
    localparam int TAG_BITS = 12;

    logic [TAG_BITS-1:0] estimate_tag;
    logic [1:0]          counted;

    // The valid bit of the stored pair is common to every antenna, so
    // antenna 0 of each cell stands for the cell.
    assign counted[0]   = estimate_pair_valid && estimate_qualified && previous[0][0][24];
    assign counted[1]   = estimate_pair_valid && estimate_qualified && previous[1][0][24];
    assign estimate_tag = {counted, estimate_last, estimate_index};

    if (LANES == 8) begin : g_straight

        // ================================================================
        // One pair per cycle
        // ================================================================

        logic [LANE_STAGES-1:0]               delay_valid;
        logic [LANE_STAGES-1:0][TAG_BITS-1:0] delay_tag;

        for (genvar j = 0; j < 8; j++) begin : g_lane
            assign lane_valid[j]    = estimate_valid;
            assign lane_current[j]  = estimate[j/4][j%4];
            assign lane_previous[j] = previous[j/4][j%4][23:0];
            assign products_real[j/4][j%4] = lane_real[j];
            assign products_imag[j/4][j%4] = lane_imag[j];
        end

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                delay_valid <= '0;
            end else begin
                delay_valid <= {delay_valid[LANE_STAGES-2:0], estimate_valid};
            end
        end

        always_ff @(posedge clock) begin
            delay_tag <= {delay_tag[LANE_STAGES-2:0], estimate_tag};
        end

        assign hold             = 1'b0;
        assign products_valid   = delay_valid[LANE_STAGES-1];
        assign products_counted = delay_tag[LANE_STAGES-1][11:10];
        assign products_last    = delay_tag[LANE_STAGES-1][9];
        assign products_index   = delay_tag[LANE_STAGES-1][8:0];

    end else begin : g_shared

        // ================================================================
        // Issue rule
        // ================================================================

        // Stream item j is the product for cell j % 2 and antenna j / 2, so
        // each two-lane slice holds one antenna of both cells.
        //
        // An arriving estimate goes to the lanes in its own cycle when no
        // older item waits. Otherwise it waits in the operand buffer, and the
        // held operands are loaded from there one cycle ahead. At five lanes
        // two beats taken back to back leave 3 or 4 items ahead of the
        // second, so there an estimate may also join behind 3 or 4 items
        // (JOINABLE), or the lanes fall behind the beat rate.
        //
        // The pilot input paces the beats so that a last beat finds at most
        // LAST_LIMIT items ahead of it and any other beat at most ROOM_LIMIT.
        // Below five lanes a beat can wait on the pins, where tlast shows,
        // without slowing the stream, so a last beat is let in only onto an
        // empty stream. From five lanes on beats must be accepted unseen, so
        // any of them may be the last. Such a beat is let in while the items
        // ahead and its own 8 fit in three issue cycles, one more than on an
        // empty stream. Where 8 is a multiple of LANES every beat finds an
        // empty stream. Otherwise the other beats may find up to two cycles
        // of items ahead, so they wait in the buffer and fill the lanes that
        // the beat before leaves free.
        localparam logic [7:0] JOINABLE   = (LANES == 5) ? 8'b0001_1001 : 8'b0000_0001;
        localparam int         LAST_LIMIT = (LANES >= 5) ? 3 * LANES - 8 : 0;
        localparam int         ROOM_LIMIT = (8 % LANES == 0) ? 0 : 2 * LANES - 1;
        localparam int         LIMIT      = (LAST_LIMIT > ROOM_LIMIT) ? LAST_LIMIT : ROOM_LIMIT;

        // Up to LIMIT items ahead, starting at an offset of up to 7 in the
        // head entry, and the arriving beat behind them
        localparam int         DEPTH      = (LIMIT == 0) ? 1 : (LIMIT + 14) / 8 + 1;
        localparam int         COUNT_BITS = $clog2(LIMIT + 9);
        localparam int         ENTRY_BITS = $clog2(DEPTH + 1);

        // Items left after one cycle, from the items waiting and an arrival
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

        // ================================================================
        // Credit
        // ================================================================

        // A taken beat reaches the stream 5 cycles later, and forecast is the
        // count of items it will find there. The pilot input's pacing keeps
        // it within LIMIT, so the hold only acts when beats leave the skid
        // buffer back to back.
        logic [COUNT_BITS-1:0] forecast;
        logic [COUNT_BITS-1:0] forecast_next;

        assign forecast_next = advance(forecast, beat_taken);

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                forecast <= '0;
                hold     <= 1'b0;
            end else begin
                forecast <= forecast_next;
                hold     <= forecast_next > COUNT_BITS'(LIMIT);
            end
        end

        // ================================================================
        // Operand buffer
        // ================================================================

        logic [7:0][23:0]                item_current;
        logic [7:0][23:0]                item_previous;
        logic [DEPTH-1:0][7:0][23:0]     buffer_current;
        logic [DEPTH-1:0][7:0][23:0]     buffer_previous;
        logic [DEPTH-1:0][TAG_BITS-1:0]  buffer_tag;
        logic [ENTRY_BITS-1:0]           entries;
        logic [2:0]                      offset;
        logic [COUNT_BITS-1:0]           count;
        logic [COUNT_BITS-1:0]           count_next;

        for (genvar j = 0; j < 8; j++) begin : g_item
            assign item_current[j]  = estimate[j%2][j/2];
            assign item_previous[j] = previous[j%2][j/2][23:0];
        end

        // ================================================================
        // Dispatch
        // ================================================================

        // held_lanes and join_count decode count one cycle early for the
        // lane operand selects. held_lanes has one copy for each operand,
        // which halves the select fanout in front of the multipliers.
        logic [1:0][LANES-1:0] held_lanes;
        logic [LANES-1:0]      held_lanes_next;
        logic [7:0]            join_count;
        logic                  joining;
        logic [3:0]            issued;
        logic [4:0]            position;
        logic                  pop;

        assign joining  = estimate_valid && (|join_count);
        assign issued   = joining ? 4'(LANES) : ((count >= COUNT_BITS'(LANES)) ? 4'(LANES) : 4'(count));
        assign position = 5'(offset) + 5'(issued);
        assign pop      = position[3];

        assign count_next = advance(count, estimate_valid);

        always_comb begin
            for (int l = 0; l < LANES; l++) begin
                held_lanes_next[l] = count_next > COUNT_BITS'(l);
            end
        end

        for (genvar s = 0; s < 8; s++) begin : g_join
            if (JOINABLE[s]) begin : g_count
                always_ff @(posedge clock) begin
                    if (!reset_n) begin
                        join_count[s] <= s == 0;
                    end else begin
                        join_count[s] <= count_next == COUNT_BITS'(s);
                    end
                end
            end else begin : g_never
                assign join_count[s] = 1'b0;
            end
        end

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                count      <= '0;
                entries    <= '0;
                offset     <= 3'd0;
                held_lanes <= '0;
            end else begin
                count      <= count_next;
                entries    <= entries + ENTRY_BITS'(estimate_valid) - ENTRY_BITS'(pop);
                offset     <= position[2:0];
                held_lanes <= {2{held_lanes_next}};
            end
        end

        // The credit count and the operand buffer must describe the same items
        stream_items : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
            int'(count) == 8 * int'(entries) - int'(offset))
            else $error("stream_items: count %0d, %0d entries from offset %0d", count, entries, offset);

        // Lane l issues the held operand, or else item l - s of the arriving
        // estimate behind s older items.
        logic [LANES-1:0][23:0] held_current;
        logic [LANES-1:0][23:0] held_previous;

        always_comb begin
            for (int l = 0; l < LANES; l++) begin
                lane_valid[l]    = held_lanes[0][l] || (estimate_valid && join_count[0]);
                lane_current[l]  = item_current[l];
                lane_previous[l] = item_previous[l];
                for (int s = 1; s <= l; s++) begin
                    if (JOINABLE[s] && join_count[s]) begin
                        lane_valid[l]    = held_lanes[0][l] || estimate_valid;
                        lane_current[l]  = item_current[l-s];
                        lane_previous[l] = item_previous[l-s];
                    end
                end
                if (held_lanes[0][l]) begin
                    lane_current[l] = held_current[l];
                end
                if (held_lanes[1][l]) begin
                    lane_previous[l] = held_previous[l];
                end
            end
        end

        // Buffer: the arriving estimate goes behind the entries left after
        // this cycle's issue.
        always_ff @(posedge clock) begin
            for (int k = 0; k < DEPTH; k++) begin
                if (estimate_valid && entries - ENTRY_BITS'(pop) == ENTRY_BITS'(k)) begin
                    buffer_current[k]  <= item_current;
                    buffer_previous[k] <= item_previous;
                    buffer_tag[k]      <= estimate_tag;
                end else if (pop && k < DEPTH - 1) begin
                    buffer_current[k]  <= buffer_current[k+1];
                    buffer_previous[k] <= buffer_previous[k+1];
                    buffer_tag[k]      <= buffer_tag[k+1];
                end
            end
        end

        // Next operands: the items from position on, counted from the head
        // entry, with the arriving estimate as the entry after the last.
        logic [2:0][7:0][23:0] window_current;
        logic [2:0][7:0][23:0] window_previous;

        always_comb begin
            for (int e = 0; e < 3; e++) begin
                window_current[e]  = item_current;
                window_previous[e] = item_previous;
                if (e < DEPTH && ENTRY_BITS'(e) < entries) begin
                    window_current[e]  = buffer_current[e];
                    window_previous[e] = buffer_previous[e];
                end
            end
        end

        always_ff @(posedge clock) begin
            for (int l = 0; l < LANES; l++) begin
                if (held_lanes_next[l]) begin
                    held_current[l]  <= window_current[(position + 5'(l)) >> 3][3'(position + 5'(l))];
                    held_previous[l] <= window_previous[(position + 5'(l)) >> 3][3'(position + 5'(l))];
                end
            end
        end

        // ================================================================
        // Collection
        // ================================================================

        // Dispatch facts follow the operands through the lanes.
        localparam int DELAY = LANE_STAGES;

        logic [DELAY-1:0]               delay_any;
        logic [DELAY-1:0]               delay_complete;
        logic [DELAY-2:0][2:0]          delay_offset;
        logic [DELAY-1:0][TAG_BITS-1:0] delay_tag;

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                delay_any      <= '0;
                delay_complete <= '0;
            end else begin
                delay_any      <= {delay_any[DELAY-2:0], issued != 4'd0};
                delay_complete <= {delay_complete[DELAY-2:0], pop};
            end
        end

        always_ff @(posedge clock) begin
            delay_offset <= {delay_offset[DELAY-3:0], offset};
            delay_tag    <= {delay_tag[DELAY-2:0], buffer_tag[0]};
        end

        assign products_valid   = delay_complete[DELAY-1];
        assign products_counted = delay_tag[DELAY-1][11:10];
        assign products_last    = delay_tag[DELAY-1][9];
        assign products_index   = delay_tag[DELAY-1][8:0];

        if (LANES == 2) begin : g_slices

            // Each slice is one antenna of both cells, summed in antenna_sum.
            assign slice_valid = delay_any[DELAY-1];

            always_ff @(posedge clock) begin
                slice_first <= delay_offset[DELAY-2] == 3'd0;
            end

            for (genvar j = 0; j < 8; j++) begin : g_slot
                assign products_real[j%2][j/2] = lane_real[j%2];
                assign products_imag[j%2][j/2] = lane_imag[j%2];
            end

        end else begin : g_assembly

            // Slot j takes the product of lane (j - offset) % 8. The selects
            // are decoded one stage ahead of the lane outputs. slot_direct
            // marks the head beat's slots filled in this slice, which pass
            // straight to the sums when the beat completes.
            logic [DELAY-2:0][3:0] delay_taken;
            logic [7:0][LANES-1:0] slot_pick;
            logic [7:0]            slot_direct;
            logic [7:0][23:0]      slot_real;
            logic [7:0][23:0]      slot_imag;
            logic [7:0][23:0]      assembly_real;
            logic [7:0][23:0]      assembly_imag;

            always_ff @(posedge clock) begin
                delay_taken <= {delay_taken[DELAY-3:0], issued};
            end

            always_ff @(posedge clock) begin
                if (!reset_n) begin
                    slot_pick   <= '0;
                    slot_direct <= '0;
                end else begin
                    for (int j = 0; j < 8; j++) begin
                        for (int l = 0; l < LANES; l++) begin
                            slot_pick[j][l] <= delay_any[DELAY-2] && (3'(j) - delay_offset[DELAY-2] == 3'(l))
                                               && (4'(l) < delay_taken[DELAY-2]);
                        end
                        slot_direct[j] <= delay_any[DELAY-2] && (3'(j) >= delay_offset[DELAY-2])
                                          && (4'(3'(j) - delay_offset[DELAY-2]) < delay_taken[DELAY-2]);
                    end
                end
            end

            always_comb begin
                for (int j = 0; j < 8; j++) begin
                    slot_real[j] = '0;
                    slot_imag[j] = '0;
                    for (int l = 0; l < LANES; l++) begin
                        slot_real[j] = slot_real[j] | (lane_real[l] & {24{slot_pick[j][l]}});
                        slot_imag[j] = slot_imag[j] | (lane_imag[l] & {24{slot_pick[j][l]}});
                    end
                end
            end

            always_ff @(posedge clock) begin
                for (int j = 0; j < 8; j++) begin
                    if (|slot_pick[j]) begin
                        assembly_real[j] <= slot_real[j];
                        assembly_imag[j] <= slot_imag[j];
                    end
                end
            end

            // The last slice of a beat reaches the sums without waiting
            for (genvar j = 0; j < 8; j++) begin : g_slot
                assign products_real[j%2][j/2] = slot_direct[j] ? slot_real[j] : assembly_real[j];
                assign products_imag[j%2][j/2] = slot_direct[j] ? slot_imag[j] : assembly_imag[j];
            end

        end

    end

    // Slices are summed apart from the full beat at two lanes only
    if (LANES != 2) begin : g_beat_sums
        assign slice_valid = 1'b0;
        assign slice_first = 1'b0;
    end

endmodule
