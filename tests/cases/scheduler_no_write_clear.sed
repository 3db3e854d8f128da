s/^\(  assign stale = (short & covered)\) | {CARRIERS{acm_written}};$/\1;/
