library (serdes_rx_phy_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  voltage_map (VDDA, 0.7);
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
  lu_table_template (delay_template_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }
  type (bus8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (bus16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  type (bus128) {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
    downto : true;
  }
  cell (serdes_rx_phy) {
    area : 5500;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 1.435e+10;
    leakage_power () { related_pg_pin : VDD; value : 3.85e+09; }
    leakage_power () { related_pg_pin : VDDA; value : 1.05e+10; }
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }
    pg_pin (VDDA) { voltage_name : VDDA; pg_type : primary_power; }
    pin (rx_clk) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
    }
    pin (rx_valid) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12" \
          );
        }
      }
    }
    bus (rx_data) {
      bus_type : bus128;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40", \
            "40, 40, 40, 40, 40, 40, 40" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12", \
            "9.86, 14.1, 22.48, 39.56, 74.45, 145.09, 287.12" \
          );
        }
      }
    }
    pin (rx_locked) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
    }
    pin (reg_req) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.6;
    }
    pin (reg_write) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.6;
    }
    bus (reg_addr) {
      bus_type : bus8;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.6;
    }
    bus (reg_wdata) {
      bus_type : bus16;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.6;
    }
    pin (reg_ack) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
    }
    bus (reg_rdata) {
      bus_type : bus16;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
    }
    pin (rst_n) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.6;
    }
    pin (rx_p) {
      direction : input;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      capacitance : 20.0;
    }
    pin (rx_n) {
      direction : input;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      capacitance : 20.0;
    }
  }
}
