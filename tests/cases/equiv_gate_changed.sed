# The first two-input AND of the APB completer becomes an OR
0,/^\( *\)AND2x2_ASAP7_75t_L \(\\\?u_apb\.\)/s//\1OR2x2_ASAP7_75t_L \2/
