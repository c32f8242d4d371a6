// ----------------------------------------------------------------
// sram_reference.sv : 256x32 reference macro with pin register
// ----------------------------------------------------------------

module sram_reference (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        read,
    input  logic        read_window,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic        chip_enable;
    logic        clock_enable;
    logic        macro_clock;
    logic        read_delayed;
    logic        capture_clock;
    logic [31:0] macro_data;

    assign chip_enable  = read | write;
    assign clock_enable = read_window | write;

    // Macro clock gate
    // The macro sees a clock edge only in a cycle in which it may be read,
    // or is written. The read window is known earlier than the read, which
    // also waits for the history hold; every read lies inside it. The test
    // enable is tied low: the macro is in no scan chain, so in shift and in
    // capture its clock follows the enable like in function.
    clock_gate u_macro_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (1'b0),
        .gated_clock (macro_clock)
    );

    fakeram7_256x32 u_macro (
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

    // A read outside the window would be lost to the gate.
    read_in_window : assert property (@(posedge clock) !(read === 1'b1 && read_window !== 1'b1))
        else $error("read_in_window: a reference read outside its clock window");

    // Nothing may sit between rd_out and this register: the macro access
    // takes 218 ps of the 678 ps period.
    always_ff @(posedge capture_clock) begin
        read_data <= macro_data;
    end

endmodule
