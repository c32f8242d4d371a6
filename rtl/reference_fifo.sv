// ----------------------------------------------------------------
// reference_fifo.sv : four-entry asynchronous FIFO, ring to core
// ----------------------------------------------------------------

module reference_fifo #(
    parameter int WIDTH = 42
) (
    input  logic             ring_clock,
    input  logic             ring_reset_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             full,
    output logic             empty,

    input  logic             core_clock,
    input  logic             core_reset_n,
    input  logic             core_hold,
    output logic             pop_valid,
    output logic [WIDTH-1:0] pop_data
);

    logic [3:0][WIDTH-1:0] storage;
    logic [2:0]            write_binary;
    logic [2:0]            write_next;
    logic [2:0]            write_gray;
    logic [2:0]            write_gray_sync;
    logic [2:0]            read_binary;
    logic [2:0]            read_next;
    logic [2:0]            read_gray;
    logic [2:0]            read_gray_sync;
    logic                  core_empty;
    logic                  core_pop;

    // ---------------------------------------------------------------
    // Ring side
    // ---------------------------------------------------------------

    for (genvar i = 0; i < 3; i++) begin : g_read_sync
        bit_synchronizer #(
            .STAGES (2)
        ) u_sync (
            .clock (ring_clock),
            .d     (read_gray[i]),
            .q     (read_gray_sync[i])
        );
    end

    assign full       = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
    assign empty      = write_gray == read_gray_sync;
    assign write_next = write_binary + 3'd1;

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            write_binary <= 3'd0;
            write_gray   <= 3'd0;
        end else if (push) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    always_ff @(posedge ring_clock) begin
        if (push) begin
            storage[write_binary[1:0]] <= push_data;
        end
    end

    // ---------------------------------------------------------------
    // Core side
    // ---------------------------------------------------------------

    for (genvar i = 0; i < 3; i++) begin : g_write_sync
        bit_synchronizer #(
            .STAGES (3)
        ) u_sync (
            .clock (core_clock),
            .d     (write_gray[i]),
            .q     (write_gray_sync[i])
        );
    end

    // A word that arrives during a memory test waits for its end
    assign core_empty = read_gray == write_gray_sync;
    assign core_pop   = !core_empty && !core_hold;
    assign read_next  = read_binary + 3'd1;

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            read_binary <= 3'd0;
            read_gray   <= 3'd0;
            pop_valid   <= 1'b0;
        end else begin
            pop_valid <= core_pop;
            if (core_pop) begin
                read_binary <= read_next;
                read_gray   <= read_next ^ (read_next >> 1);
            end
        end
    end

    // The ring refuses reference writes while a memory test is marked and
    // starts one only with the FIFO empty, so no word waits for a test.
    reference_hold_idle : assert property (@(posedge core_clock) disable iff (core_reset_n !== 1'b1)
        !(core_hold && !core_empty))
        else $error("reference_hold_idle: a reference word waits for a memory test");

    // An entry is read only after its pointer has crossed, so it is stable.
    always_ff @(posedge core_clock) begin
        if (core_pop) begin
            pop_data <= storage[read_binary[1:0]];
        end
    end

endmodule
