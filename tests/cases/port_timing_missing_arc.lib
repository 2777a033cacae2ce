/* The small block model with the setup arc of ctx_ld_last taken out. */
library (port_timing_small) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (pusch_rx) {
    pin (clk_core) { direction : input; clock : true;
      timing () { timing_type : min_clock_tree_path; cell_rise (scalar) { values ("300"); } }
      timing () { timing_type : max_clock_tree_path; cell_rise (scalar) { values ("340"); } } }
    pin (clk_cfg) { direction : input; clock : true;
      timing () { timing_type : min_clock_tree_path; cell_rise (scalar) { values ("320"); } }
      timing () { timing_type : max_clock_tree_path; cell_rise (scalar) { values ("340"); } } }
    pin (rst_core_n) { direction : input; }
    pin (rst_cfg_n) { direction : input; }
    pin (scan_en) { direction : input; }
    pin (test_mode) { direction : input; }
    pin (elem_valid) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-60"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("250"); } } }
    pin (elem_data[0]) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-70"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("260"); } } }
    pin (elem_tag[0]) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-70"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("260"); } } }
    pin (elem_ready) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; sdf_cond : "1'b1"; cell_rise (scalar) { values ("500"); } }
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("600"); } } }
    pin (ctx_ld_valid) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-40"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("270"); } } }
    pin (ctx_ld_data[0]) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-40"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("270"); } } }
    pin (ctx_ld_last) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("270"); } } }
    pin (ctx_ld_ready) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("550"); } } }
    pin (ctx_st_ready) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-40"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("280"); } } }
    pin (ctx_st_valid) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("550"); } } }
    pin (ctx_st_data[0]) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("550"); } } }
    pin (ctx_st_last) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("550"); } } }
    pin (llr_valid) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("520"); } } }
    pin (llr_data[0]) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("520"); } } }
    pin (cfg_req) { direction : input;
      timing () { related_pin : "clk_cfg"; timing_type : setup_rising; rise_constraint (scalar) { values ("400"); } }
      timing () { related_pin : "clk_cfg"; timing_type : hold_rising; rise_constraint (scalar) { values ("220"); } } }
    pin (cfg_we) { direction : input;
      timing () { related_pin : "clk_cfg"; timing_type : setup_rising; rise_constraint (scalar) { values ("-120"); } }
      timing () { related_pin : "clk_cfg"; timing_type : hold_rising; rise_constraint (scalar) { values ("220"); } } }
    pin (cfg_addr[0]) { direction : input;
      timing () { related_pin : "clk_cfg"; timing_type : setup_rising; rise_constraint (scalar) { values ("-120"); } }
      timing () { related_pin : "clk_cfg"; timing_type : hold_rising; rise_constraint (scalar) { values ("220"); } } }
    pin (cfg_wdata[0]) { direction : input;
      timing () { related_pin : "clk_cfg"; timing_type : setup_rising; rise_constraint (scalar) { values ("-120"); } }
      timing () { related_pin : "clk_cfg"; timing_type : hold_rising; rise_constraint (scalar) { values ("220"); } } }
    pin (cfg_ack) { direction : output;
      timing () { related_pin : "clk_cfg"; timing_type : rising_edge; cell_rise (scalar) { values ("700"); } } }
    pin (cfg_rdata[0]) { direction : output;
      timing () { related_pin : "clk_cfg"; timing_type : rising_edge; cell_rise (scalar) { values ("800"); } } }
    pin (scan_in[0]) { direction : input;
      timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-100"); } }
      timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("250"); } } }
    pin (scan_out[0]) { direction : output;
      timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("500"); } } }
  }
}
