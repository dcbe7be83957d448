// ============================================================================
// dtsp_pkg.sv
// Sizing parameter shared by both levels
// ============================================================================

package dtsp_pkg;

  // Golay code length, 32 or 64. The slice is hardened and instantiated
  // without overrides, so both levels take the length from here.
  localparam int CODE_LENGTH = 64;

endpackage
