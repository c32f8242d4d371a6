// ----------------------------------------------------------------
// history_store.sv : estimate history of one cell and antenna
// ----------------------------------------------------------------

module history_store (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        beat_taken,
    input  logic [8:0]  beat_index,
    input  logic        estimate_valid,
    input  logic [8:0]  estimate_index,
    input  logic        estimate_last,
    input  logic        estimate_pair_valid,
    input  logic [23:0] estimate,
    output logic [24:0] previous,
    output logic        hold,
    output logic        writing,

    input  logic        test_clock,
    input  logic [13:0] test_command,
    output logic        test_fail
);

    localparam int QUEUE_DEPTH = 3;

    // ================================================================
    // Read schedule
    // ================================================================

    // A read goes to the macro 3 cycles after its even beat is taken, so
    // read_data shows the word exactly when the even pair's estimate
    // arrives and holds it through the odd pair.
    logic       read_stage1;
    logic       read_stage2;
    logic [7:0] read_address1;
    logic [7:0] read_address2;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            read_stage1 <= beat_taken && !beat_index[0];
            read_stage2 <= read_stage1;
        end
    end

    always_ff @(posedge clock) begin
        read_address1 <= beat_index[8:1];
        read_address2 <= read_address1;
    end

    // ================================================================
    // Word assembly
    // ================================================================

    logic [24:0] entry;
    logic [24:0] even_pair;
    logic        word_ready;
    logic [49:0] word_data;

    assign entry      = {estimate_pair_valid, estimate};
    assign word_ready = estimate_valid && (estimate_index[0] || estimate_last);
    assign word_data  = estimate_index[0] ? {entry, even_pair} : {25'd0, entry};

    // A cut symbol's unfinished half word is simply overwritten by the
    // next symbol's pair 0.
    always_ff @(posedge clock) begin
        if (estimate_valid && !estimate_index[0]) begin
            even_pair <= entry;
        end
    end

    // ================================================================
    // Write queue
    // ================================================================

    logic [QUEUE_DEPTH-1:0][49:0] queue_data;
    logic [QUEUE_DEPTH-1:0][7:0]  queue_address;
    logic [1:0]                   queue_count;
    logic [1:0]                   queue_remaining;
    logic [1:0]                   queue_count_next;
    logic                         grant_write;

    assign grant_write      = !read_stage2 && (queue_count != 2'd0);
    assign queue_remaining  = queue_count - 2'(grant_write);
    assign queue_count_next = queue_remaining + 2'(word_ready);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge clock) begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            if (word_ready && queue_remaining == 2'(k)) begin
                queue_data[k]    <= word_data;
                queue_address[k] <= estimate_index[8:1];
            end else if (grant_write && k < QUEUE_DEPTH - 1) begin
                queue_data[k]    <= queue_data[k+1];
                queue_address[k] <= queue_address[k+1];
            end
        end
    end

    // ================================================================
    // Macro port
    // ================================================================

    logic        port_read;
    logic        port_write;
    logic [7:0]  port_address;
    logic [49:0] port_data;
    logic [63:0] read_data;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            port_read  <= 1'b0;
            port_write <= 1'b0;
        end else begin
            port_read  <= read_stage2;
            port_write <= grant_write;
        end
    end

    always_ff @(posedge clock) begin
        if (read_stage2) begin
            port_address <= read_address2;
        end else if (grant_write) begin
            port_address <= queue_address[0];
        end
    end

    always_ff @(posedge clock) begin
        if (grant_write) begin
            port_data <= queue_data[0];
        end
    end

    sram_history u_sram (
        .clock        (clock),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .read         (port_read),
        .write        (port_write),
        .address      (port_address),
        .write_data   ({7'd0, port_data[49:25], 7'd0, port_data[24:0]}),
        .read_data    (read_data),
        .test_clock   (test_clock),
        .test_command (test_command),
        .test_fail    (test_fail)
    );

    // Words still on their way into the macro
    assign writing = (queue_count != 2'd0) || port_write;

    // Half select from a local copy of the beat parity, 5 cycles behind
    // beat_taken like the estimate, so estimate_index does not fan out
    // into every store.
    logic [4:0] parity_delay;

    always_ff @(posedge clock) begin
        parity_delay <= {parity_delay[3:0], beat_index[0]};
    end

    assign previous = parity_delay[4] ? read_data[56:32] : read_data[24:0];

    // ================================================================
    // End-of-symbol hold
    // ================================================================

    // After a symbol's last pair no beat may be taken until its words are
    // in the macro, so that the next symbol reads what this one wrote. A
    // symbol that follows a cut one is never qualified, so its reads may
    // overtake the cut symbol's writes.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            hold <= 1'b0;
        end else begin
            hold <= (estimate_valid && estimate_last) || (hold && queue_count_next != 2'd0);
        end
    end

endmodule
