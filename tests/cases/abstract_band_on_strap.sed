# Bands with the first one widened to the west edge of the die, over the first column's straps
0,/^band /s/^band [0-9.]* /band 0.000 /
