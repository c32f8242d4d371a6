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
    output logic [31:0] read_data,

    input  logic        test_clock,
    input  logic        reset_n,
    input  logic [13:0] test_command,
    output logic        test_fail
);

    logic        macro_read;
    logic        macro_write;
    logic        test_read;
    logic [7:0]  macro_address;
    logic [31:0] macro_write_data;
    logic        chip_enable;
    logic        clock_enable;
    logic        macro_clock;
    logic        read_delayed;
    logic        capture_clock;
    logic [31:0] macro_data;

    // Memory test access
    mbist_collar #(
        .WIDTH (32)
    ) u_collar (
        .test_clock       (test_clock),
        .reset_n          (reset_n),
        .command          (test_command),
        .fail             (test_fail),
        .function_read    (read),
        .function_write   (write),
        .function_address (address),
        .function_data    (write_data),
        .read             (macro_read),
        .write            (macro_write),
        .test_read        (test_read),
        .address          (macro_address),
        .write_data       (macro_write_data),
        .read_data        (read_data)
    );

    assign chip_enable  = macro_read | macro_write;
    assign clock_enable = read_window | test_read | macro_write;

    // Macro clock gate
    // The macro sees a clock edge only in a cycle in which it may be read,
    // or is written. The read window is known earlier than the function's
    // read, which also waits for the history hold; every such read lies
    // inside it. Test reads open the gate themselves. The test enable is
    // tied low: the macro is in no scan chain, so in shift and in capture
    // its clock follows the enable like in function.
    clock_gate u_macro_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (1'b0),
        .gated_clock (macro_clock)
    );

    fakeram7_256x32 u_macro (
        .rd_out  (macro_data),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_write_data),
        .clk     (macro_clock),
        .ce_in   (chip_enable)
    );

    // Pin register
    always_ff @(posedge clock) begin
        read_delayed <= macro_read;
    end

    clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (read_delayed),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    // A read outside the window would be lost to the gate.
    read_in_window : assert property (@(posedge clock)
        !(macro_read === 1'b1 && read_window !== 1'b1 && test_read !== 1'b1))
        else $error("read_in_window: a reference read outside its clock window");

    // Nothing may sit between rd_out and this register: the macro access
    // takes 218 ps of the 678 ps period.
    always_ff @(posedge capture_clock) begin
        read_data <= macro_data;
    end

endmodule
