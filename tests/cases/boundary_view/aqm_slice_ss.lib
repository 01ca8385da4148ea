/* Boundary slack case: the view of tests/cases/boundary_slice.v written with propagated clocks and its
   parasitics, one corner a session, as flow/abstract.tcl writes views (without its guard). */
library (aqm_slice_ss) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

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
    index_1("0,20,40,80,160,320");
    index_2("0.5,1.44,2.88,5.76,11.52,23.04,46.08");
  }
  lu_table_template(template_5) {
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
      capacitance : 0.5199;
      rise_capacitance : 0.519810;
      rise_capacitance_range (0.388363, 0.519810);
      fall_capacitance : 0.519932;
      fall_capacitance_range (0.380282, 0.519932);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("40.43,40.71,40.99,41.11,40.66,39.57,37.27,31.98");
        }
        fall_constraint(template_1) {
 values("49.14,49.14,49.14,49.62,51.15,53.68,57.94,65.86");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("99.26813");
        }
        fall_constraint(scalar) {
          values("99.26813");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("66.25,67.73,69.21,72.16,76.93,83.02,91.02,100.54");
        }
        cell_fall(template_2) {
 values("75.55,76.88,78.22,81.35,87.1,95,106.27,122.39");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("68.72,70.19,71.67,74.62,79.39,85.49,93.51,103.05");
        }
        cell_fall(template_2) {
 values("77.7,79.04,80.37,83.5,89.28,97.2,108.49,124.64");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 1.0491;
      rise_capacitance : 1.049103;
      rise_capacitance_range (0.982698, 1.049103);
      fall_capacitance : 1.045326;
      fall_capacitance_range (0.967446, 1.045326);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("71.01,70.72,70.42,69.85,68.76,66.78,63.67,60.81",\
 "72.56,72.27,71.97,71.4,70.31,68.33,65.22,62.36",\
 "74.11,73.81,73.52,72.95,71.86,69.88,66.77,63.91",\
 "77.21,76.92,76.62,76.05,74.96,72.98,69.87,67.01",\
 "82.22,81.92,81.63,81.06,79.96,77.99,74.88,72.02",\
 "88.62,88.33,88.04,87.46,86.37,84.39,81.28,78.42",\
 "97.04,96.74,96.45,95.88,94.78,92.81,89.7,86.84",\
 "107.06,106.77,106.47,105.9,104.81,102.83,99.72,96.86");
        }
        fall_constraint(template_3) {
 values("89.18,88.89,88.6,84.48,87.15,88.64,88.05,93.6",\
 "90.73,90.44,90.15,86.03,88.7,90.19,89.6,95.15",\
 "92.28,91.99,91.7,87.58,90.25,91.74,91.15,96.7",\
 "95.38,95.09,94.8,90.68,93.35,94.84,94.25,99.8",\
 "100.39,100.1,99.81,95.69,98.36,99.85,99.25,104.81",\
 "106.8,106.5,106.21,102.09,104.76,106.25,105.66,111.22",\
 "115.21,114.92,114.63,110.51,113.18,114.67,114.07,119.63",\
 "125.23,124.94,124.65,120.53,123.2,124.69,124.1,129.65");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-50.67,-50.1,-49.54,-48.44,-46.27,-42.61,-36.84,-32",\
 "-52.07,-51.5,-50.94,-49.84,-47.67,-44.01,-38.24,-33.4",\
 "-53.47,-52.91,-52.34,-51.25,-49.07,-45.41,-39.64,-34.8",\
 "-56.28,-55.72,-55.16,-54.06,-51.88,-48.22,-42.45,-37.62",\
 "-60.81,-60.25,-59.68,-58.59,-56.41,-52.75,-46.98,-42.14",\
 "-66.6,-66.03,-65.47,-64.37,-62.2,-58.54,-52.77,-47.93",\
 "-74.2,-73.63,-73.07,-71.97,-69.8,-66.14,-60.37,-55.53",\
 "-83.24,-82.68,-82.12,-81.02,-78.84,-75.18,-69.41,-64.58");
        }
        fall_constraint(template_3) {
 values("-58.8,-57.74,-56.68,-58.63,-54.67,-47.96,-42.1,-29.43",\
 "-60.2,-59.14,-58.09,-60.03,-56.07,-49.36,-43.51,-30.83",\
 "-61.6,-60.54,-59.49,-61.43,-57.48,-50.76,-44.91,-32.23",\
 "-64.41,-63.36,-62.3,-64.24,-60.29,-53.57,-47.72,-35.04",\
 "-68.94,-67.88,-66.83,-68.77,-64.82,-58.1,-52.25,-39.57",\
 "-74.73,-73.67,-72.62,-74.56,-70.6,-63.89,-58.04,-45.36",\
 "-82.33,-81.27,-80.22,-82.16,-78.2,-71.49,-65.64,-52.96",\
 "-91.37,-90.32,-89.26,-91.21,-87.25,-80.53,-74.68,-62");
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
 values("117.62,125.12,134.82,151.56,181.74,240.39,357.18",\
 "123.53,131.03,140.73,157.47,187.65,246.3,363.09",\
 "128.3,135.8,145.5,162.24,192.42,251.07,367.85",\
 "134.39,141.89,151.59,168.33,198.51,257.16,373.95",\
 "142.39,149.89,159.59,176.33,206.51,265.16,381.95",\
 "151.91,159.41,169.11,185.85,216.03,274.68,391.47");
        }
        rise_transition(template_5) {
 values("19.89,31.58,47.76,79.01,142.49,271.89,534.42");
        }
        cell_fall(template_4) {
 values("115.99,123.88,133.94,149.09,174.08,219.77,308.96",\
 "121.9,129.79,139.85,155,179.99,225.68,314.87",\
 "126.67,134.56,144.62,159.77,184.76,230.45,319.64",\
 "132.76,140.65,150.71,165.86,190.85,236.54,325.73",\
 "140.76,148.65,158.71,173.86,198.85,244.54,333.73",\
 "150.28,158.17,168.23,183.38,208.37,254.06,343.25");
        }
        fall_transition(template_5) {
 values("21.89,31.63,43.94,66.25,109.71,198.75,382.34");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("120.44,127.94,137.64,154.39,184.57,243.21,360",\
 "126.34,133.84,143.55,160.29,190.47,249.11,365.9",\
 "131.11,138.61,148.31,165.06,195.24,253.88,370.67",\
 "137.21,144.71,154.41,171.16,201.34,259.98,376.77",\
 "145.22,152.72,162.43,179.17,209.36,268,384.78",\
 "154.77,162.27,171.97,188.72,218.9,277.54,394.33");
        }
        rise_transition(template_5) {
 values("19.89,31.58,47.76,79.01,142.49,271.89,534.42");
        }
        cell_fall(template_4) {
 values("118.8,126.7,136.75,151.91,176.89,222.58,311.77",\
 "124.71,132.6,142.66,157.81,182.8,228.49,317.67",\
 "129.48,137.37,147.43,162.58,187.57,233.26,322.44",\
 "135.58,143.47,153.52,168.68,193.67,239.36,328.54",\
 "143.59,151.49,161.54,176.7,201.68,247.37,336.56",\
 "153.14,161.03,171.08,186.24,211.23,256.92,346.1");
        }
        fall_transition(template_5) {
 values("21.89,31.63,43.95,66.25,109.71,198.75,382.34");
        }
      }
    }
  }

}
