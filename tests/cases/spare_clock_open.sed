# One spare flip-flop loses its clock pin
s/ ( spare_000_dff_0 CLK )//
