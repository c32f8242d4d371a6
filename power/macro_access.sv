// ----------------------------------------------------------------
// macro_access.sv : access and clock-edge counts per SRAM macro
// ----------------------------------------------------------------

`timescale 1ns/1ps

module macro_access (
    input logic clock,
    input logic chip_enable,
    input logic macro_clock
);

    longint unsigned cycles   = 0;
    longint unsigned accesses = 0;
    longint unsigned edges    = 0;

    // Core clock cycles, and those in which the macro samples ce_in high
    always @(posedge clock) begin
        cycles = cycles + 1;
        if (chip_enable === 1'b1)
            accesses = accesses + 1;
    end

    // Rising edges at the macro's own clock pin
    always @(posedge macro_clock) begin
        edges = edges + 1;
    end

    // The window is the whole run, from time 0 to $finish.
    final begin
        $display("MACRO_ACCESS %m cycles %0d accesses %0d edges %0d end_ns %0.3f",
                 cycles, accesses, edges, $realtime);
    end

endmodule

bind sram_history macro_access u_access (
    .clock       (clock),
    .chip_enable (u_macro.ce_in),
    .macro_clock (u_macro.clk)
);

bind sram_reference macro_access u_access (
    .clock       (clock),
    .chip_enable (u_macro.ce_in),
    .macro_clock (u_macro.clk)
);
