# Timing model whose late clock-to-output arc of s_axis_tready is 10 ps slower
# (the early arc carries an sdf_cond and is left alone)

function shifted(line,    first, last, body, count, values, i) {
  first = index(line, "\"")
  last = first + index(substr(line, first + 1), "\"")
  count = split(substr(line, first + 1, last - first - 1), values, ",")
  body = ""
  for (i = 1; i <= count; i++) {
    body = body (i > 1 ? "," : "") (values[i] + 10)
  }
  return substr(line, 1, first) body substr(line, last)
}

/^    pin\(/ { ready = ($0 ~ /pin\("s_axis_tready"\)/) }
ready && /timing\(\)/ { late = 1; table = 0 }
ready && /sdf_cond/ { late = 0 }
ready && /^        [a-z_]+\(/ { table = ($0 ~ /^        cell_(rise|fall)\(/) }
ready && late && table && /"/ { $0 = shifted($0); changed++ }
{ print }
END { if (!changed) { print "no late s_axis_tready arc in the model" > "/dev/stderr"; exit 1 } }
