# core_reset with the air delays of five engines whatever the engine count, as the bench had them before
/^ *stretch_air_delays();$/d
