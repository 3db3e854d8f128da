# Hand-off SDC with the carrier inputs' setup budget left out
/^set_input_delay .*-max .*car\*_req/d
