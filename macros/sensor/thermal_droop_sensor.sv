//------------------------------------------------------------------------------
// thermal_droop_sensor.sv  Behavioural model of the thermal and droop sensor
//------------------------------------------------------------------------------
module thermal_droop_sensor (
  input  logic        clk,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        alarm
);

  // Register addresses
  localparam logic [3:0] ADDR_TEMP        = 4'd0;
  localparam logic [3:0] ADDR_DROOP       = 4'd1;
  localparam logic [3:0] ADDR_TEMP_LIMIT  = 4'd2;
  localparam logic [3:0] ADDR_DROOP_LIMIT = 4'd3;
  localparam logic [3:0] ADDR_CONFIG      = 4'd4;
  localparam logic [3:0] ADDR_STATUS      = 4'd5;

  // The macro has no reset pin. The model starts its writable registers and
  // read data at zero so that a simulation from power-up is defined.
  logic [15:0] temp_limit;
  logic [15:0] droop_limit;
  logic [15:0] config_word;
  logic [15:0] read_data;
  logic [15:0] read_value;

  initial begin
    temp_limit  = '0;
    droop_limit = '0;
    config_word = '0;
    read_data   = '0;
  end

  assign reg_rdata = read_data;

  // Analog outputs from the testbench
  assign alarm = sensor_stimulus_pkg::alarm;

  // Register read
  always_comb begin
    case (reg_addr)
      ADDR_TEMP:        read_value = sensor_stimulus_pkg::temperature;
      ADDR_DROOP:       read_value = sensor_stimulus_pkg::droop;
      ADDR_TEMP_LIMIT:  read_value = temp_limit;
      ADDR_DROOP_LIMIT: read_value = droop_limit;
      ADDR_CONFIG:      read_value = config_word;
      ADDR_STATUS:      read_value = {15'd0, sensor_stimulus_pkg::alarm};
      default:          read_value = '0;
    endcase
  end

  // Register access
  always @(posedge clk) begin
    if (reg_req && reg_write) begin
      case (reg_addr)
        ADDR_TEMP_LIMIT:  temp_limit  <= reg_wdata;
        ADDR_DROOP_LIMIT: droop_limit <= reg_wdata;
        ADDR_CONFIG:      config_word <= reg_wdata;
        default:          ;
      endcase
    end
    if (reg_req && !reg_write) begin
      read_data <= read_value;
    end
  end

endmodule
