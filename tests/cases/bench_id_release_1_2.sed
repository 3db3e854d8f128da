s/^\(  localparam logic \[31:0\] ID_VALUE = 32'h\)4E4D_0200;$/\14E4D_0101;/
