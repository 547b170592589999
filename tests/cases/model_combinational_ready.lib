/* ==========================================================================
   model_combinational_ready.lib  Block model with a valid-to-ready arc
   ========================================================================== */

library (warrigal_enc_bad_arcs) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  capacitive_load_unit (1, pf) ;

  cell (warrigal_enc) {
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.005 ;
    }
    pin (s_axi_awvalid) {
      direction : input ;
      capacitance : 0.003 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("0.400") ; }
        fall_constraint (scalar) { values ("0.400") ; }
      }
    }

    /* The ready follows the valid without a register, as the AXI write
       channel did before its readies were registered */
    pin (s_axi_awready) {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("2.100") ; }
        cell_fall (scalar) { values ("2.050") ; }
        rise_transition (scalar) { values ("0.150") ; }
        fall_transition (scalar) { values ("0.140") ; }
      }
      timing () {
        related_pin : "s_axi_awvalid" ;
        timing_sense : positive_unate ;
        cell_rise (scalar) { values ("0.730") ; }
        cell_fall (scalar) { values ("0.690") ; }
        rise_transition (scalar) { values ("0.160") ; }
        fall_transition (scalar) { values ("0.150") ; }
      }
    }
  }
}
