//------------------------------------------------------------------------------
// top_check_pkg.sv  Traffic switches of the partition models
//------------------------------------------------------------------------------
package top_check_pkg;

  logic lane_enable    = 1'b0;
  logic setup_enable   = 1'b0;
  int   issue_interval = 1;

endpackage
