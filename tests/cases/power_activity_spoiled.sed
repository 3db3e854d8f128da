s/^\(rst_n	\)[0-9]*/\1twelve/
