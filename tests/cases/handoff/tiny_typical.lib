/* Small block timing view for the hand-off read-back test */
library (tiny_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 4.00000, 16.00000");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell (tiny) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("120.00000");
        }
        cell_fall(scalar) {
          values("120.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("200.00000");
        }
        cell_fall(scalar) {
          values("200.00000");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("124.00000");
        }
        fall_constraint(scalar) {
          values("123.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("34.00000");
        }
        fall_constraint(scalar) {
          values("33.00000");
        }
      }
    }
    pin("d[1]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("109.00000");
        }
        fall_constraint(scalar) {
          values("108.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-21.00000");
        }
        fall_constraint(scalar) {
          values("-22.00000");
        }
      }
    }
    pin("d[2]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("132.00000");
        }
        fall_constraint(scalar) {
          values("131.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
    }
    }
    bus("q") {
      bus_type : q;
      direction : output;
    pin("q[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("624.00000, 634.00000, 664.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("622.00000, 632.00000, 662.00000");
        }
      }
    }
    pin("q[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("599.00000, 609.00000, 639.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("597.00000, 607.00000, 637.00000");
        }
      }
    }
    pin("q[2]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("632.00000, 642.00000, 672.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("630.00000, 640.00000, 670.00000");
        }
      }
    }
    }
    pin("VDD") {
      direction : input;
    }
    pin("VSS") {
      direction : input;
    }
  }
}
