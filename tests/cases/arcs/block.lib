/* A block's timing model with one arc of each kind */
library (block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("1,20");
  }
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("20,22",\
 "24,26");
        }
        fall_constraint(constraint) {
 values("18,20",\
 "22,24");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
 values("-10,-8",\
 "-6,-4");
        }
        fall_constraint(constraint) {
 values("-12,-10",\
 "-8,-6");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("300,340",\
 "310,350");
        }
        cell_fall(delay) {
 values("295,335",\
 "305,345");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("320,360",\
 "330,370");
        }
        cell_fall(delay) {
 values("315,355",\
 "325,365");
        }
      }
    }
  }
}
