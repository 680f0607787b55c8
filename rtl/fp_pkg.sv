//------------------------------------------------------------------------------
// fp_pkg.sv  Floating-point unit latencies and constants
//------------------------------------------------------------------------------
package fp_pkg;

  // Latencies in cycles (register ranks per unit)
  localparam int LATENCY_ADD       = 3;
  localparam int LATENCY_MUL       = 2;
  localparam int LATENCY_SCALE_INT = 2;
  localparam int LATENCY_MUL_WIDE  = 2;
  localparam int LATENCY_RSQRT     = 3;
  localparam int LATENCY_POW2      = 1;
  localparam int LATENCY_FROM_INT  = 1;

  // Canonical NaNs
  localparam logic [31:0] NAN32 = 32'h7FC0_0000;
  localparam logic [15:0] NAN16 = 16'h7E00;

endpackage
