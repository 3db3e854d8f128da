# Takes the reset off the carrier port's valid register in the output crossbar
/^ *port_valid <= 1'b0;$/d
