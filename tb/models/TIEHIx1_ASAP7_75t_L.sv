// ----------------------------------------------------------------
// TIEHIx1_ASAP7_75t_L.sv : tie-high cell model
// ----------------------------------------------------------------

`timescale 1ns/1ps

module TIEHIx1_ASAP7_75t_L (
    output logic H
);

    assign H = 1'b1;

endmodule
