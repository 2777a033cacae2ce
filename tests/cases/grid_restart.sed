# a grid that opens a subframe at any data phase 0 after the DMRS symbols and restarts the frame there
s/slot_ready = (phase == 4'd0) \&\& (head_subcarrier\[1:0\] == 2'd0);/slot_ready = (data_phase == '0) \&\& (head_subcarrier[1:0] == 2'd0);/
/^        if (act_open) begin$/{n;s/^          mode_dmrs <= 1'b1;$/          mode_dmrs <= 1'b1;\n          phase <= 4'd1;/}
