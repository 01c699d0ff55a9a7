/* Tile model whose clk pin lacks its clock tree paths, as written before the tile has a tree */
library (mlse_tile_ss) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  cell ("mlse_tile") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 4.5159;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5199;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-66.72545");
        }
        fall_constraint(scalar) {
          values("-63.12641");
        }
      }
    }
  }
}
