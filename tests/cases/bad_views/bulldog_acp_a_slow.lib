library (bulldog_acp_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 0.5");
    index_2("0, 0.5");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 0.5");
    index_2("0.001, 0.101");
  }
  type ("ddc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("bulldog_acp") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0730;
    }
    pin("scan_in") {
      direction : input;
      capacitance : 0.2700;
    }
    pin("ddc_valid") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-1.1200, -1.0200", "-1.0700, -0.9700");
        }
        fall_constraint(constraint_2x2) {
          values("-1.1500, -1.0500", "-1.1000, -1.0000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("1.4300, 1.5300", "1.4800, 1.5800");
        }
        fall_constraint(constraint_2x2) {
          values("1.4800, 1.5800", "1.5300, 1.6300");
        }
      }
    }
    pin("res_valid") {
      direction : output;
      capacitance : 0.0010;
      rise_capacitance : 0.0010;
      fall_capacitance : 0.0010;
      max_capacitance : 0.3000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("2.7800, 3.2800", "2.8800, 3.3800");
        }
        cell_fall(delay_2x2) {
          values("2.7300, 3.1300", "2.8300, 3.2300");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("3.8000, 4.3000", "3.9000, 4.4000");
        }
        cell_fall(delay_2x2) {
          values("2.7500, 3.1500", "2.8500, 3.2500");
        }
      }
    }
    pin("swp_overrun") {
      direction : output;
      capacitance : 0.0010;
      rise_capacitance : 0.0010;
      fall_capacitance : 0.0010;
      max_capacitance : 0.3000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("3.7800, 4.2800", "3.8800, 4.3800");
        }
        cell_fall(delay_2x2) {
          values("3.5800, 3.9800", "3.6800, 4.0800");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("3.8000, 4.3000", "3.9000, 4.4000");
        }
        cell_fall(delay_2x2) {
          values("3.6000, 4.0000", "3.7000, 4.1000");
        }
      }
    }
    bus("ddc_data") {
      bus_type : ddc_data;
      direction : input;
      pin("ddc_data[1]") {
        direction : input;
        capacitance : 0.0040;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("-0.7900, -0.6900", "-0.7400, -0.6400");
          }
          fall_constraint(constraint_2x2) {
            values("-0.8700, -0.7700", "-0.8200, -0.7200");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("1.1200, 1.2200", "1.1700, 1.2700");
          }
          fall_constraint(constraint_2x2) {
            values("1.2200, 1.3200", "1.2700, 1.3700");
          }
        }
      }
      pin("ddc_data[0]") {
        direction : input;
        capacitance : 0.0040;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("-0.9000, -0.8000", "-0.8500, -0.7500");
          }
          fall_constraint(constraint_2x2) {
            values("-0.9700, -0.8700", "-0.9200, -0.8200");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("1.2200, 1.3200", "1.2700, 1.3700");
          }
          fall_constraint(constraint_2x2) {
            values("1.3100, 1.4100", "1.3600, 1.4600");
          }
        }
      }
    }
  }
}
