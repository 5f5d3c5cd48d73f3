/* ============================================================================
 * kit_sram.lib : kit view of a small SRAM for the grade check
 * ============================================================================ */
library (grade_case_sram_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  default_max_transition : 1.0;
  lu_table_template (sram_delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.008, 0.5952");
    index_2 ("0.0008, 0.064");
  }
  lu_table_template (sram_load_2) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0008, 0.064");
  }
  lu_table_template (sram_constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.008, 0.5952");
    index_2 ("0.008, 0.5952");
  }
  type (word_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  cell (grade_case_sram_16x4) {
    area : 1200.0;
    interface_timing : false;
    memory () {
      type : ram;
      address_width : 4;
      word_width : 4;
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.004;
      max_transition : 0.5952;
    }
    bus (ADDR) {
      bus_type : word_4;
      direction : input;
      capacitance : 0.002;
      max_transition : 0.5952;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (sram_constraint_2x2) {
          values ("0.210, 0.260", \
                  "0.180, 0.230");
        }
        fall_constraint (sram_constraint_2x2) {
          values ("0.220, 0.270", \
                  "0.190, 0.240");
        }
      }
    }
    bus (DOUT) {
      bus_type : word_4;
      direction : output;
      max_capacitance : 0.064;
      memory_read () {
        address : ADDR;
      }
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sram_delay_2x2) {
          values ("4.200, 4.340", \
                  "4.370, 4.510");
        }
        cell_fall (sram_delay_2x2) {
          values ("4.100, 4.210", \
                  "4.270, 4.380");
        }
        rise_transition (sram_load_2) {
          values ("0.060, 0.230");
        }
        fall_transition (sram_load_2) {
          values ("0.045, 0.175");
        }
      }
    }
  }
}
