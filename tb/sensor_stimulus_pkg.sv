//------------------------------------------------------------------------------
// sensor_stimulus_pkg.sv  Sensor inputs driven by the testbench
//------------------------------------------------------------------------------
package sensor_stimulus_pkg;

  logic        alarm;
  logic [15:0] temperature;
  logic [15:0] droop;

endpackage
