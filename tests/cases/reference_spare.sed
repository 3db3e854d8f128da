# Reference register query that takes its candidates from the spare flip-flops
/set candidates \[dict filter/s/{dict exists \$ports \$name}/{string match spare_* $name}/
