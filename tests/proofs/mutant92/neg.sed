# a request held high through a register port reset is not raised again
s/assign raise = cfg_req \&\& (!req_last || (!pin_last \&\& rst_cfg_n));/assign raise = cfg_req \&\& !req_last;/
