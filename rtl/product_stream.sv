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
        // Operand buffer
        // ================================================================

        // Enough pairs to cover the credit loop (hold register, 5 cycles of
        // estimator, buffer register, head) at LANES/8 pairs per cycle.
        localparam int DEPTH = (7 * LANES + 7) / 8 + 1;
        localparam int COUNT_BITS = $clog2(DEPTH + 1);
        localparam int CREDIT_BITS = $clog2(DEPTH + 8);

        logic [DEPTH-1:0][7:0][23:0]     buffer_current;
        logic [DEPTH-1:0][7:0][23:0]     buffer_previous;
        logic [DEPTH-1:0][TAG_BITS-1:0]  buffer_tag;
        logic [COUNT_BITS-1:0]           buffer_count;
        logic [COUNT_BITS-1:0]           buffer_remaining;
        logic [COUNT_BITS-1:0]           buffer_count_next;

        // ================================================================
        // Dispatch
        // ================================================================

        logic [2:0] offset;
        logic [3:0] available;
        logic [3:0] taken;
        logic       pop;

        always_comb begin
            available = 4'd0;
            if (buffer_count != '0) begin
                available = 4'd8 - 4'(offset);
            end
            if (buffer_count > COUNT_BITS'(1)) begin
                available = 4'd15;
            end
        end

        assign taken = (available > 4'(LANES)) ? 4'(LANES) : available;
        assign pop   = (buffer_count != '0) && (4'(offset) + taken >= 4'd8);

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                offset <= 3'd0;
            end else begin
                offset <= offset + taken[2:0];
            end
        end

        assign buffer_remaining  = buffer_count - COUNT_BITS'(pop);
        assign buffer_count_next = buffer_remaining + COUNT_BITS'(estimate_valid);

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                buffer_count <= '0;
            end else begin
                buffer_count <= buffer_count_next;
            end
        end

        always_ff @(posedge clock) begin
            for (int k = 0; k < DEPTH; k++) begin
                if (estimate_valid && buffer_remaining == COUNT_BITS'(k)) begin
                    for (int j = 0; j < 8; j++) begin
                        buffer_current[k][j]  <= estimate[j/4][j%4];
                        buffer_previous[k][j] <= previous[j/4][j%4][23:0];
                    end
                    buffer_tag[k] <= estimate_tag;
                end else if (pop && k < DEPTH - 1) begin
                    buffer_current[k]  <= buffer_current[k+1];
                    buffer_previous[k] <= buffer_previous[k+1];
                    buffer_tag[k]      <= buffer_tag[k+1];
                end
            end
        end

        // Lane l takes stream item offset + l, which lies in the next pair
        // from 8 on.
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                lane_valid <= '0;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    lane_valid[l] <= 4'(l) < taken;
                end
            end
        end

        always_ff @(posedge clock) begin
            for (int l = 0; l < LANES; l++) begin
                if (4'(l) < taken) begin
                    lane_current[l]  <= buffer_current[(4'(offset) + 4'(l)) >> 3][3'(offset + 3'(l))];
                    lane_previous[l] <= buffer_previous[(4'(offset) + 4'(l)) >> 3][3'(offset + 3'(l))];
                end
            end
        end

        // ================================================================
        // Credit
        // ================================================================

        // Beats in the estimator count against the buffer, so a taken beat
        // always finds room when its estimate arrives.
        logic [2:0]             in_flight;
        logic [2:0]             in_flight_next;
        logic [CREDIT_BITS-1:0] outstanding_next;

        assign in_flight_next   = in_flight + 3'(beat_taken) - 3'(estimate_valid);
        assign outstanding_next = CREDIT_BITS'(buffer_count_next) + CREDIT_BITS'(in_flight_next);

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                in_flight <= 3'd0;
                hold      <= 1'b0;
            end else begin
                in_flight <= in_flight_next;
                hold      <= outstanding_next >= CREDIT_BITS'(DEPTH);
            end
        end

        // ================================================================
        // Collection
        // ================================================================

        // Dispatch facts follow the operands through the lanes.
        localparam int DELAY = LANE_STAGES + 1;

        logic [DELAY-1:0]               delay_any;
        logic [DELAY-1:0]               delay_complete;
        logic [DELAY-1:0][2:0]          delay_offset;
        logic [DELAY-1:0][3:0]          delay_taken;
        logic [DELAY-1:0][TAG_BITS-1:0] delay_tag;

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                delay_any      <= '0;
                delay_complete <= '0;
            end else begin
                delay_any      <= {delay_any[DELAY-2:0], taken != 4'd0};
                delay_complete <= {delay_complete[DELAY-2:0], pop};
            end
        end

        always_ff @(posedge clock) begin
            delay_offset <= {delay_offset[DELAY-2:0], offset};
            delay_taken  <= {delay_taken[DELAY-2:0], taken};
            delay_tag    <= {delay_tag[DELAY-2:0], buffer_tag[0]};
        end

        logic [2:0]            collect_offset;
        logic [3:0]            collect_taken;
        logic [7:0]            slot_taken;
        logic [7:0]            slot_head;
        logic [7:0][23:0]      slot_real;
        logic [7:0][23:0]      slot_imag;
        logic [7:0][23:0]      assembly_real;
        logic [7:0][23:0]      assembly_imag;
        logic [7:0][2:0]       slot_lane;

        assign collect_offset = delay_offset[DELAY-1];
        assign collect_taken  = delay_taken[DELAY-1];

        always_comb begin
            for (int j = 0; j < 8; j++) begin
                slot_lane[j]  = 3'(j) - collect_offset;
                slot_taken[j] = delay_any[DELAY-1] && (4'(slot_lane[j]) < collect_taken);
                slot_head[j]  = 3'(j) >= collect_offset;
                slot_real[j]  = lane_real[0];
                slot_imag[j]  = lane_imag[0];
                for (int l = 1; l < LANES; l++) begin
                    if (slot_lane[j] == 3'(l)) begin
                        slot_real[j] = lane_real[l];
                        slot_imag[j] = lane_imag[l];
                    end
                end
            end
        end

        always_ff @(posedge clock) begin
            for (int j = 0; j < 8; j++) begin
                if (slot_taken[j]) begin
                    assembly_real[j] <= slot_real[j];
                    assembly_imag[j] <= slot_imag[j];
                end
            end
        end

        for (genvar j = 0; j < 8; j++) begin : g_slot
            assign products_real[j/4][j%4] = (slot_taken[j] && slot_head[j]) ? slot_real[j] : assembly_real[j];
            assign products_imag[j/4][j%4] = (slot_taken[j] && slot_head[j]) ? slot_imag[j] : assembly_imag[j];
        end

        assign products_valid   = delay_complete[DELAY-1];
        assign products_counted = delay_tag[DELAY-1][11:10];
        assign products_last    = delay_tag[DELAY-1][9];
        assign products_index   = delay_tag[DELAY-1][8:0];

    end

endmodule
