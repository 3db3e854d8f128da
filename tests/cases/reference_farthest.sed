# Reference register query that ranks the registers farthest from the mean first
/^proc lowest/,/^}/s/lsort -real -index 0/lsort -real -decreasing -index 0/
