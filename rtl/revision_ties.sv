// ----------------------------------------------------------------
// revision_ties.sv : release number from tie cell pairs
// ----------------------------------------------------------------

module revision_ties (
    output logic [15:0] revision
);

    // Every bit has both ties, and synthesis keeps the unused one, so that
    // a metal revision moves the bit's net from one tie to the other.
    for (genvar k = 0; k < 16; k++) begin : g_bit
        logic high;
        logic low;

        TIEHIx1_ASAP7_75t_L u_high (
            .H (high)
        );

        TIELOx1_ASAP7_75t_L u_low (
            .L (low)
        );

        assign revision[k] = release_pkg::RELEASE[k] ? high : low;
    end

endmodule
