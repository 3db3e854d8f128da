# core_reset without the 50 more fragments before its last reset that engines behind the ingress need
/^ *target += 50;$/d
