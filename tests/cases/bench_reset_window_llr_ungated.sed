# Bad input of make bench-reset-window-fails: llr_valid without its reset gate,
# high on the second edge after rst_core_n falls while a drain runs.
# expect: llr_valid high 2 edges into a core reset
s/assign llr_valid = llr_valid_reg && rst_n;/assign llr_valid = llr_valid_reg;/
