/* Slice view whose clk pin has a longest clock tree path and no shortest one */
library (dmc_slice_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (template_3) {
    variable_1 : input_net_transition;
    index_1 ("0, 40, 160");
  }
  cell (dmc_slice) {
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.49;
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (template_3) {
          values ("256.75, 266.96, 279.91");
        }
        cell_fall (template_3) {
          values ("261.91, 273.54, 291.86");
        }
      }
    }
  }
}
