# bit 27 can reach the bits that the shift keeps
s/33'sd1 <<< 29/33'sd1 <<< 27/
