// ----------------------------------------------------------------
// TIELOx1_ASAP7_75t_L.sv : tie-low cell model
// ----------------------------------------------------------------

`timescale 1ns/1ps

module TIELOx1_ASAP7_75t_L (
    output logic L
);

    assign L = 1'b0;

endmodule
