/* Boundary slack case: the view of tests/cases/boundary_slice.v written with propagated clocks and its
   parasitics, one corner a session, as flow/abstract.tcl writes views (without its guard). */
library (aqm_slice_ff) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0.5,1.44,2.88,5.76,11.52,23.04,46.08");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,1.44,2.88,11.52,23.04,46.08");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,1.44,2.88,5.76,11.52,23.04,46.08");
  }

  cell ("aqm_slice") {
    area : 0.875;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5958;
      rise_capacitance : 0.595723;
      rise_capacitance_range (0.480447, 0.595723);
      fall_capacitance : 0.595773;
      fall_capacitance_range (0.471049, 0.595773);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("24.48,24.44,24.39,23.96,22.97,20.75,16.07,6.07");
        }
        fall_constraint(template_1) {
 values("21.82,22.12,22.42,23.3,24.89,27.97,33.85,45.45");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("68.23645");
        }
        fall_constraint(scalar) {
          values("68.23645");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("37.49,38.69,39.9,41.8,44.12,47.05,50.26,52.81");
        }
        cell_fall(template_2) {
 values("38.58,39.96,41.33,43.89,47.5,53.08,61.57,74.91");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("38.46,39.66,40.86,42.76,45.09,48.02,51.24,53.79");
        }
        cell_fall(template_2) {
 values("39.59,40.96,42.34,44.89,48.51,54.1,62.6,75.96");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 1.1592;
      rise_capacitance : 1.159249;
      rise_capacitance_range (1.099901, 1.159249);
      fall_capacitance : 1.156655;
      fall_capacitance_range (1.084970, 1.156655);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("38.86,38.7,38.55,38.26,38.71,38.17,38.99,40.64",\
 "40.12,39.97,39.81,39.53,39.97,39.43,40.26,41.9",\
 "41.38,41.23,41.08,40.79,41.23,40.7,41.52,43.16",\
 "43.37,43.22,43.07,42.78,43.22,42.69,43.51,45.15",\
 "45.82,45.67,45.51,45.23,45.67,45.13,45.96,47.6",\
 "48.9,48.75,48.59,48.31,48.75,48.21,49.04,50.68",\
 "52.28,52.13,51.98,51.69,52.13,51.6,52.42,54.06",\
 "54.96,54.8,54.65,54.36,54.81,54.27,55.09,56.74");
        }
        fall_constraint(template_3) {
 values("49.02,49.29,49.56,46.83,47.97,47.13,47.35,47.81",\
 "50.28,50.55,50.82,48.1,49.24,48.39,48.62,49.07",\
 "51.55,51.81,52.08,49.36,50.5,49.65,49.88,50.34",\
 "53.54,53.81,54.08,51.35,52.49,51.64,51.87,52.33",\
 "55.98,56.25,56.52,53.8,54.94,54.09,54.32,54.77",\
 "59.06,59.33,59.6,56.88,58.02,57.17,57.4,57.85",\
 "62.45,62.72,62.98,60.26,61.4,60.55,60.78,61.24",\
 "65.12,65.39,65.66,62.93,64.07,63.23,63.46,63.91");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-34.59,-30.74,-26.89,-26.49,-28.43,-24.36,-22.25,-20.56",\
 "-35.73,-31.89,-28.04,-27.64,-29.58,-25.5,-23.4,-21.7",\
 "-36.88,-33.03,-29.18,-28.78,-30.72,-26.65,-24.54,-22.85",\
 "-38.68,-34.83,-30.99,-30.59,-32.52,-28.45,-26.35,-24.65",\
 "-40.89,-37.04,-33.2,-32.8,-34.73,-30.66,-28.55,-26.86",\
 "-43.67,-39.83,-35.98,-35.58,-37.52,-33.45,-31.34,-29.64",\
 "-46.73,-42.88,-39.03,-38.63,-40.57,-36.5,-34.39,-32.7",\
 "-49.14,-45.3,-41.45,-41.05,-42.99,-38.92,-36.81,-35.11");
        }
        fall_constraint(template_3) {
 values("-32.44,-31.52,-30.59,-28.79,-28.45,-23.38,-18.52,-5.46",\
 "-33.59,-32.66,-31.74,-29.94,-29.6,-24.52,-19.66,-6.61",\
 "-34.73,-33.81,-32.88,-31.08,-30.74,-25.67,-20.81,-7.75",\
 "-36.54,-35.61,-34.69,-32.89,-32.54,-27.47,-22.61,-9.56",\
 "-38.75,-37.82,-36.9,-35.1,-34.75,-29.68,-24.82,-11.77",\
 "-41.53,-40.6,-39.68,-37.88,-37.54,-32.46,-27.6,-14.55",\
 "-44.58,-43.66,-42.73,-40.93,-40.59,-35.52,-30.66,-17.6",\
 "-47,-46.07,-45.15,-43.35,-43.01,-37.93,-33.07,-20.02");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5000;
      rise_capacitance : 0.500000;
      rise_capacitance_range (0.500000, 0.500000);
      fall_capacitance : 0.500000;
      fall_capacitance_range (0.500000, 0.500000);
      max_transition : 320.00000;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("64.86,68.33,72.89,80.77,94.68,121.19,173.76",\
 "67.27,70.74,75.3,83.18,97.09,123.6,176.17",\
 "69.17,72.64,77.2,85.08,98.99,125.5,178.06",\
 "71.5,74.97,79.53,87.4,101.31,127.82,180.39",\
 "74.43,77.9,82.46,90.33,104.24,130.75,183.32",\
 "77.64,81.11,85.67,93.55,107.46,133.97,186.53",\
 "80.19,83.65,88.21,96.09,110,136.51,189.08");
        }
        rise_transition(template_5) {
 values("9.88,15.27,22.84,66.03,124.77,244.18");
        }
        cell_fall(template_4) {
 values("62.69,66.41,71.23,78.96,91.99,116.05,163.16",\
 "65.1,68.82,73.64,81.37,94.4,118.46,165.57",\
 "67,70.72,75.54,83.27,96.3,120.36,167.47",\
 "69.33,73.04,77.87,85.6,98.62,122.69,169.8",\
 "72.26,75.97,80.79,88.53,101.55,125.62,172.73",\
 "75.47,79.19,84.01,91.74,104.76,128.83,175.94",\
 "78.02,81.73,86.55,94.29,107.31,131.37,178.49");
        }
        fall_transition(template_6) {
 values("10.08,15,21.7,34.04,58.21,107.28,207.86");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("65.95,69.42,73.98,81.86,95.76,122.27,174.84",\
 "68.36,71.83,76.38,84.26,98.17,124.68,177.25",\
 "70.25,73.72,78.28,86.16,100.07,126.58,179.15",\
 "72.58,76.05,80.61,88.49,102.4,128.91,181.47",\
 "75.51,78.98,83.54,91.42,105.33,131.84,184.41",\
 "78.74,82.21,86.77,94.64,108.55,135.06,187.63",\
 "81.28,84.75,89.31,97.19,111.1,137.61,190.18");
        }
        rise_transition(template_5) {
 values("9.93,15.32,22.89,66.08,124.82,244.23");
        }
        cell_fall(template_4) {
 values("63.78,67.49,72.32,80.05,93.07,117.14,164.25",\
 "66.18,69.9,74.72,82.45,95.48,119.54,166.65",\
 "68.08,71.79,76.62,84.35,97.37,121.44,168.55",\
 "70.41,74.12,78.95,86.68,99.7,123.77,170.88",\
 "73.34,77.06,81.88,89.61,102.64,126.7,173.81",\
 "76.57,80.28,85.1,92.84,105.86,129.92,177.04",\
 "79.11,82.83,87.65,95.38,108.41,132.47,179.58");
        }
        fall_transition(template_6) {
 values("10.08,15,21.7,34.04,58.21,107.28,207.86");
        }
      }
    }
  }

}
