/*----------------------------------------------------------------------------
 * thermal_droop_sensor_ff.lib  Sensor timing view, FF corner
 *----------------------------------------------------------------------------*/
library (thermal_droop_sensor_FF) {
  technology (cmos);
  delay_model : table_lookup;

  /* Units */
  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  leakage_power_unit      : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  /* Corner */
  nom_process     : 1;
  nom_temperature : 0;
  nom_voltage     : 0.77;
  voltage_map (VDDA, 0.77);
  voltage_map (VSSA, 0);
  operating_conditions (PVT_0P77V_0C) {
    process     : 1;
    temperature : 0;
    voltage     : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  /* Thresholds */
  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1.0;
  default_max_transition         : 320;
  default_fanout_load            : 1;
  default_input_pin_cap          : 0.6;
  default_output_pin_cap         : 0;
  default_cell_leakage_power     : 0;

  /* Table templates */
  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 40");
  }
  type (sensor_bus4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }
  type (sensor_bus16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from  : 15;
    bit_to    : 0;
    downto    : true;
  }

  cell (thermal_droop_sensor) {
    area           : 168;
    is_macro_cell  : true;
    dont_touch     : true;
    dont_use       : true;
    interface_timing : true;

    /* The 1 mW drawn by the sensing front end is given as leakage on VDDA,
       so that power and IR analysis of the top see it. */
    cell_leakage_power : 1.0e9;
    leakage_power () {
      related_pg_pin : VDDA;
      value          : 1.0e9;
    }

    /* Supplies */
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type      : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type      : primary_ground;
    }

    /* Register clock */
    pin (clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.8;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }

    /* Register request */
    pin (reg_req) {
      direction          : input;
      capacitance        : 0.6;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
        fall_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
        fall_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
      }
    }

    pin (reg_write) {
      direction          : input;
      capacitance        : 0.6;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
        fall_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
        fall_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
      }
    }

    bus (reg_addr) {
      bus_type           : sensor_bus4;
      direction          : input;
      capacitance        : 0.6;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
        fall_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
        fall_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
      }
    }

    bus (reg_wdata) {
      bus_type           : sensor_bus16;
      direction          : input;
      capacitance        : 0.6;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
        fall_constraint (sensor_constraint) {
          values ("120.0, 120.0", \
                  "120.0, 120.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
        fall_constraint (sensor_constraint) {
          values ("40.0, 40.0", \
                  "40.0, 40.0");
        }
      }
    }

    /* Register read data */
    bus (reg_rdata) {
      bus_type           : sensor_bus16;
      direction          : output;
      max_capacitance    : 40;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("350.0, 350.0", \
                  "350.0, 350.0");
        }
        rise_transition (sensor_delay) {
          values ("11.0, 45.0", \
                  "11.0, 45.0");
        }
        cell_fall (sensor_delay) {
          values ("350.0, 350.0", \
                  "350.0, 350.0");
        }
        fall_transition (sensor_delay) {
          values ("11.0, 45.0", \
                  "11.0, 45.0");
        }
      }
    }

    /* Droop alarm, asynchronous to every clock */
    pin (alarm) {
      direction          : output;
      max_capacitance    : 40;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
