library (riu_sensor_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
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

  lu_table_template (riu_sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (riu_sensor_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (riu_sensor_trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (riu_sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (riu_sensor) {
    area : 320;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* The supply draw of 1.5 mW is given as leakage, so it does not depend on activity */
    cell_leakage_power : 1500000000;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("150, 150", "150, 150");
        }
        fall_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("150, 150", "150, 150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
        fall_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
      }
    }

    bus (trim) {
      bus_type : riu_sensor_trim_bus;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("150, 150", "150, 150");
        }
        fall_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("150, 150", "150, 150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
        fall_constraint (riu_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
      }
    }

    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("300, 300", "300, 300");
        }
        cell_fall (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("300, 300", "300, 300");
        }
        rise_transition (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 120", "20, 120");
        }
        fall_transition (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 120", "20, 120");
        }
      }
    }

    bus (code) {
      bus_type : riu_sensor_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("300, 300", "300, 300");
        }
        cell_fall (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("300, 300", "300, 300");
        }
        rise_transition (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 120", "20, 120");
        }
        fall_transition (riu_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 120", "20, 120");
        }
      }
    }
  }
}
