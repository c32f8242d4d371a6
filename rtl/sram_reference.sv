// ----------------------------------------------------------------
// sram_reference.sv : 256x32 reference macro with pin register
// ----------------------------------------------------------------

module sram_reference (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        read,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic        chip_enable;
    logic        read_delayed;
    logic        capture_clock;
    logic [31:0] macro_data;

    assign chip_enable = read | write;

    fakeram7_256x32 u_macro (
        .rd_out  (macro_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clock),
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

    // Nothing may sit between rd_out and this register: the macro access
    // takes 218 ps of the 678 ps period.
    always_ff @(posedge capture_clock) begin
        read_data <= macro_data;
    end

endmodule
