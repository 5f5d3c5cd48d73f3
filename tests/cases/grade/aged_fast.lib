/* ============================================================================
 * aged_fast.lib : fast inverter view aged by mistake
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
          values ("0.02120, 0.17384", \
                  "0.05088, 0.22472");
        }
        rise_transition (delay_2x2) {
          values ("0.01272, 0.26288", \
                  "0.04664, 0.27560");
        }
        cell_fall (delay_2x2) {
          values ("0.01696, 0.12720", \
                  "0.04240, 0.17384");
        }
        fall_transition (delay_2x2) {
          values ("0.00848, 0.19080", \
                  "0.03816, 0.20352");
        }
      }
    }
  }
}
