// ----------------------------------------------------------------
// release_pkg.sv : release number of the block
// ----------------------------------------------------------------

package release_pkg;

    // Low half of the ID register: major [15:12], minor [11:8] and
    // metal revision [7:0]. A metal revision changes only this value.
    localparam logic [15:0] RELEASE = 16'h1700;

endpackage
