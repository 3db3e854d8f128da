# The last reset of core_reset at a random point, as the earlier ones, instead of just after the sequence number wraps
s/^\( *\)wait_sequence_wrap();$/\1cycles(500 + $urandom_range(2000));/
