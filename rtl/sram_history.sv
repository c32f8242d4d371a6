// ----------------------------------------------------------------
// sram_history.sv : 256x64 history macro with pin register
// ----------------------------------------------------------------

module sram_history (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        read,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        chip_enable;
    logic        macro_clock;
    logic        read_delayed;
    logic        capture_clock;
    logic [63:0] macro_data;

    assign chip_enable = read | write;

    // Macro clock gate
    // The macro sees a clock edge only in a cycle that reads or writes it;
    // read and write come straight from the store's port registers. The
    // test enable is tied low: the macro is in no scan chain, so in shift
    // and in capture its clock follows the enable like in function.
    clock_gate u_macro_gate (
        .clock       (clock),
        .enable      (chip_enable),
        .test_enable (1'b0),
        .gated_clock (macro_clock)
    );

    fakeram_256x64 u_macro (
        .rd_out  (macro_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (macro_clock),
        .ce_in   (chip_enable)
    );

    // Pin register
    always_ff @(posedge clock) begin
        read_delayed <= read;
    end

    clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (read_delayed),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    // No logic between rd_out and this register: the access takes 218 ps
    // of the period. The data holds until the next read.
    always_ff @(posedge capture_clock) begin
        read_data <= macro_data;
    end

endmodule
