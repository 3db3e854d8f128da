# The first clock gate that synthesis adds is opened for good: its enable is tied high
0,/^ *ICGx1_ASAP7_75t_L .*clockgate/{/^ *ICGx1_ASAP7_75t_L .*clockgate/{n;n;n;s/\.ENA([^)]*)/.ENA(1'b1)/}}
