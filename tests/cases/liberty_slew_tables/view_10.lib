library (case_block) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("case_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 0.9930;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-20.00000");
        }
      }
    }
  }
}
