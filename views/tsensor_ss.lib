/* Temperature sensor timing view, SS */

library (tsensor_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library : 1;
  lu_table_template (delay_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  lu_table_template (constraint_7x7) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("5, 10, 20, 40, 80, 160, 320");
  }
  type (tsensor_data) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  cell (tsensor) {
    area : 576;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 378000000;
    leakage_power () {
      related_pg_pin : VDD;
      value : 378000000;
    }
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (REQ) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000");
        }
        fall_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000, 1000, 1000, 1000");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0");
        }
        fall_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0", \
            "0, 0, 0, 0, 0, 0, 0");
        }
      }
    }
    bus (DATA) {
      bus_type : tsensor_data;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500");
        }
        rise_transition (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134");
        }
        cell_fall (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500");
        }
        fall_transition (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134");
        }
      }
    }
    pin (DONE) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500");
        }
        rise_transition (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134");
        }
        cell_fall (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500", \
            "2500, 2500, 2500, 2500, 2500, 2500, 2500");
        }
        fall_transition (delay_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134", \
            "8, 10, 14, 22, 38, 70, 134");
        }
      }
    }
    pin (ALARM) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
