# the scheduler serves the lowest carrier first, whatever the order of the requests
s/is_older = older\[first\]\[second\];/is_older = 1'b1;/
s/is_older = !older\[second\]\[first\];/is_older = 1'b0;/
