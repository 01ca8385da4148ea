/* Boundary slack case: the view of tests/cases/boundary_slice.v written with its clock left ideal, as a view
   written before the clock tree would be. Its arcs leave out the slice's clock tree, so the top's slack
   with it is kinder than flat at setup out of the slice and at hold into it. */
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
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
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
          values("98.11084");
        }
        fall_constraint(scalar) {
          values("98.11084");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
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
        rise_constraint(template_2) {
 values("-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86");
        }
        fall_constraint(template_2) {
 values("22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02",\
 "14.54,15.1,15.66,16.76,22.85,22.6,28.37,41.02");
        }
        fall_constraint(template_2) {
 values("6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09",\
 "6.72,7.78,8.83,6.89,14.76,17.56,23.41,36.09");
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
        cell_rise(template_3) {
 values("48.37,55.87,65.69,82.44,112.66,171.24,287.96");
        }
        rise_transition(template_3) {
 values("19.88,31.58,47.75,79.01,142.5,271.94,534.42");
        }
        cell_fall(template_3) {
 values("46.74,54.74,64.71,79.88,104.92,150.53,239.72");
        }
        fall_transition(template_3) {
 values("21.9,31.63,43.95,66.25,109.81,198.75,382.34");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("48.37,55.87,65.69,82.44,112.66,171.24,287.96");
        }
        rise_transition(template_3) {
 values("19.88,31.58,47.75,79.01,142.5,271.94,534.42");
        }
        cell_fall(template_3) {
 values("46.74,54.74,64.71,79.88,104.92,150.53,239.72");
        }
        fall_transition(template_3) {
 values("21.9,31.63,43.95,66.25,109.81,198.75,382.34");
        }
      }
    }
  }

}
