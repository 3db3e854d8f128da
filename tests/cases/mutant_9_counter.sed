# Mutant 9 of the sign-off mutant check: bit 1 of the upper half's increment inverted
s/^\( *\)count\[31:16\] <= count\[31:16\] + 16'd1;$/\1count[31:16] <= (count[31:16] + 16'd1) ^ 16'd2;/
