/* Boundary slack case: the view of tests/cases/boundary_slice.v written with its clock left ideal, as a view
   written before the clock tree would be. Its arcs leave out the slice's clock tree, so the top's slack
   with it is kinder than flat at setup out of the slice and at hold into it. */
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
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,1.44,2.88,5.76,11.52,23.04,46.08");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,1.44,2.88,11.52,23.04,46.08");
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
          values("71.65173");
        }
        fall_constraint(scalar) {
          values("71.65173");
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
      capacitance : 1.1592;
      rise_capacitance : 1.159249;
      rise_capacitance_range (1.099901, 1.159249);
      fall_capacitance : 1.156655;
      fall_capacitance_range (1.084970, 1.156655);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3",\
 "-1.48,-1.64,-1.79,-2.08,-0.24,-2.17,-1.35,0.3");
        }
        fall_constraint(template_2) {
 values("7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56",\
 "7.77,8.04,8.3,0.82,8.13,5.87,6.1,6.56");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92",\
 "-2.82,5.38,13.58,13.98,8.81,16.11,18.22,19.92");
        }
        fall_constraint(template_2) {
 values("3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89",\
 "3.91,4.84,5.76,7.56,9.03,12.98,17.84,30.89");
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
 values("26.12,29.58,34.15,42.02,55.94,82.44,135.01");
        }
        rise_transition(template_4) {
 values("9.87,15.26,22.83,66.03,124.76,244.17");
        }
        cell_fall(template_3) {
 values("23.98,27.7,32.52,40.25,53.27,77.34,124.45");
        }
        fall_transition(template_3) {
 values("10.08,15,21.7,34.04,58.21,107.28,207.86");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("26.12,29.58,34.15,42.02,55.94,82.44,135.01");
        }
        rise_transition(template_4) {
 values("9.93,15.32,22.89,66.08,124.81,244.23");
        }
        cell_fall(template_3) {
 values("23.98,27.7,32.52,40.25,53.27,77.34,124.45");
        }
        fall_transition(template_3) {
 values("10.08,15,21.7,34.04,58.21,107.28,207.86");
        }
      }
    }
  }

}
