/* Timing view of the thermal and droop sensor at the kit's FF corner, from the analog team's figures */
library (thermal_droop_sensor_FF) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.77);
  voltage_map (VSS, 0);
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (constraint_template_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (temp_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (droop_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_droop_sensor) {
    area : 400;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* The sensor draws 3 mA from VDDS in every state, given here as leakage */
    cell_leakage_power : 2310000000;
    leakage_power () {
      value : 2310000000;
      related_pg_pin : "VDDS";
    }
    pg_pin (VDDS) {
      voltage_name : VDDS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      rise_capacitance : 1.2;
      fall_capacitance : 1.2;
      related_power_pin : "VDDS";
      related_ground_pin : "VSS";
      min_pulse_width_high : 800;
      min_pulse_width_low : 800;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.6;
      rise_capacitance : 0.6;
      fall_capacitance : 0.6;
      related_power_pin : "VDDS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_2x2) {
          values ("40, 40", "48, 48");
        }
        fall_constraint (constraint_template_2x2) {
          values ("40, 40", "48, 48");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_2x2) {
          values ("16, 16", "24, 24");
        }
        fall_constraint (constraint_template_2x2) {
          values ("16, 16", "24, 24");
        }
      }
    }

    bus (temp_code) {
      bus_type : temp_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDDS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("240, 240", "240, 240");
        }
        cell_fall (delay_template_2x2) {
          values ("240, 240", "240, 240");
        }
        rise_transition (delay_template_2x2) {
          values ("16, 48", "16, 48");
        }
        fall_transition (delay_template_2x2) {
          values ("16, 48", "16, 48");
        }
      }
    }

    bus (droop_code) {
      bus_type : droop_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDDS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("240, 240", "240, 240");
        }
        cell_fall (delay_template_2x2) {
          values ("240, 240", "240, 240");
        }
        rise_transition (delay_template_2x2) {
          values ("16, 48", "16, 48");
        }
        fall_transition (delay_template_2x2) {
          values ("16, 48", "16, 48");
        }
      }
    }

    /* Asynchronous, so no arc */
    pin (droop_alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDDS";
      related_ground_pin : "VSS";
    }
  }
}
