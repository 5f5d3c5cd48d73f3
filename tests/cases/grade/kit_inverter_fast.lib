/* ============================================================================
 * kit_inverter_fast.lib : fast kit view of one inverter for the grade check
 * ============================================================================ */
library (grade_case_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  default_max_transition : 2.5;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.6");
    index_2 ("0.001, 0.1");
  }
  cell (grade_case_inv_1) {
    area : 5.4;
    pin (A) {
      direction : "input";
      capacitance : 0.003;
      max_transition : 2.5;
    }
    pin (Y) {
      direction : "output";
      function : "!A";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.020, 0.164", \
                  "0.048, 0.212");
        }
        rise_transition (delay_2x2) {
          values ("0.012, 0.248", \
                  "0.044, 0.260");
        }
        cell_fall (delay_2x2) {
          values ("0.016, 0.120", \
                  "0.040, 0.164");
        }
        fall_transition (delay_2x2) {
          values ("0.008, 0.180", \
                  "0.036, 0.192");
        }
      }
    }
  }
}
