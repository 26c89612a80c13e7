/* Timing view written from the requirements' figures for the thermal sensor */
library (thermal_sensor_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  lu_table_template (sensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (thermal_sensor) {
    area : 432;
    interface_timing : true;
    cell_leakage_power : 1050000000;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 1;
      max_transition : 30;
    }
    pin (start) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120");
        }
        fall_constraint (scalar) {
          values ("120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }
    bus (temp_code) {
      bus_type : sensor_code;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 46.08;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_template) {
          values ( \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3"
          );
        }
        rise_transition (sensor_delay_template) {
          values ( \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2"
          );
        }
        cell_fall (sensor_delay_template) {
          values ( \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6"
          );
        }
        fall_transition (sensor_delay_template) {
          values ( \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1"
          );
        }
      }
    }
    bus (volt_code) {
      bus_type : sensor_code;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 46.08;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_template) {
          values ( \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3"
          );
        }
        rise_transition (sensor_delay_template) {
          values ( \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2"
          );
        }
        cell_fall (sensor_delay_template) {
          values ( \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6"
          );
        }
        fall_transition (sensor_delay_template) {
          values ( \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1"
          );
        }
      }
    }
    pin (code_valid) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 46.08;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_template) {
          values ( \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3", \
            "250.0, 250.0, 254.7, 264.1, 282.8, 320.3, 395.3"
          );
        }
        rise_transition (sensor_delay_template) {
          values ( \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2", \
            "16.0, 21.1, 31.4, 51.9, 93.0, 175.1, 339.2"
          );
        }
        cell_fall (sensor_delay_template) {
          values ( \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6", \
            "250.0, 250.0, 253.6, 260.8, 275.2, 304.0, 361.6"
          );
        }
        fall_transition (sensor_delay_template) {
          values ( \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1", \
            "17.1, 20.7, 27.8, 42.0, 70.4, 127.3, 241.1"
          );
        }
      }
    }
  }
}
