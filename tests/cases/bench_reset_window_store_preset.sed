# Bad input of make bench-reset-window-fails: the store output register resets to
# 1, so ctx_st_valid is high in the one cycle after the gate opens and before the
# release edge, the second edge after rst_core_n rises.
# expect: ctx_st_valid high 0 edges into a core reset or 2 after it
s/      st_valid_q <= 1'b0;/      st_valid_q <= 1'b1;/
