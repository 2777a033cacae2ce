# quotient_3[1] stuck at 0 instead
s/{1'b1, quotient_3\[0\]/{1'b0, quotient_3[0]/
