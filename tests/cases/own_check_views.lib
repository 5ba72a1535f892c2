library (views_sample) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_sample") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("ready") {
      direction : output;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
    }
  }
}
