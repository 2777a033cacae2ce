# Bad input of make bench-reset-window-fails: ctx_st_valid without its reset gate,
# high on the second edge after rst_core_n falls while a store runs.
# expect: ctx_st_valid high 2 edges into a core reset
s/assign ctx_st_valid = st_valid_q & rst_n;/assign ctx_st_valid = st_valid_q;/
