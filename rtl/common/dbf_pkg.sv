// ============================================================================
// dbf_pkg.sv -- block-wide constants and widths
// ============================================================================

package dbf_pkg;

  // Sizing
  localparam int BEAMS       = 4;
  localparam int PAIRS       = 4;
  localparam int ENGINES     = (BEAMS + 1) / 2;
  localparam int SLOT_CYCLES = 512;

  // Pipeline latencies
  localparam int FFT_LAT  = 10;
  localparam int PB_LAT   = 8;
  localparam int SUM_LAT  = 5;
  localparam int SRAM_LAT = 2;

  // Scan chains
  localparam int PSCAN = 5;
  localparam int NSCAN = PAIRS * PSCAN + 10;

  // Macro numbering for BIST reports
  localparam int MACROS = 3 * PAIRS + 4;

endpackage
