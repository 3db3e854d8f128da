# Delays carrier 0 alone in core_reset, as the far end did before every carrier had an air delay
s/^\( *\)far\.air_delay = dealt_air_delays();$/\1far.air_delay[0] = 3000;/
