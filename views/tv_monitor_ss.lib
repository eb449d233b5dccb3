/* Thermal and voltage monitor, SS */
library (tv_monitor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDDA, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;

  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 5.76, 23.04, 92.16");
  }

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (tv_monitor) {
    area : 576;
    is_macro_cell : true;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 400000000;
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    leakage_power () {
      related_pg_pin : VDDA;
      value : 400000000;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("110");
        }
        cell_fall (scalar) {
          values ("110");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("110");
        }
        cell_fall (scalar) {
          values ("110");
        }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }
    pin (sel) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }
    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 23.04;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("380");
        }
        cell_fall (scalar) {
          values ("380");
        }
        rise_transition (output_load) {
          index_1 ("1.44, 5.76, 23.04, 92.16");
          values ("17, 46, 168, 658");
        }
        fall_transition (output_load) {
          index_1 ("1.44, 5.76, 23.04, 92.16");
          values ("17, 46, 168, 658");
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 23.04;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
