# the context port leaves reset with an estimate request raised, and the register file drops the slot from the rule
s/      est_req_q <= 1'b0;/      est_req_q <= 1'b1;/
s/assume (open_q \&\& cx_est_slot == open_slot_q);/assume (open_q);/
