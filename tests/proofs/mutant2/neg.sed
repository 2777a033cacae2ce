# the input path opens a slot without its take, and the register file drops the rule
s/ \&\& slot_take\[head_slot\] \&\& slot_ready;/ \&\& slot_ready;/
s/assume (open_allowed\[sf_slot\]);/assume (1'b1);/
