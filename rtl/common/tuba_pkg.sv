// ============================================================================
// tuba_pkg.sv : shared sizes of the strip
// ============================================================================
package tuba_pkg;

    // array elements served by one interpolator (12 to 24)
    localparam int ELEMENTS = 24;

endpackage
