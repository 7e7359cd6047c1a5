# Deliberately bad timing view: every clock-to-output delay of odu_ready is 10 % longer

/^    pin\(/ {
  inside = ($0 ~ /pin\("odu_ready"\)/)
}
inside && /cell_(rise|fall)\(/ {
  table = 1
}
inside && table && /"/ {
  first = index($0, "\"")
  last = first + index(substr($0, first + 1), "\"")
  count = split(substr($0, first + 1, last - first - 1), values, ",")
  scaled = ""
  for (i = 1; i <= count; i++) {
    scaled = scaled (i > 1 ? "," : "") sprintf("%.2f", values[i] * 1.1)
  }
  $0 = substr($0, 1, first) scaled substr($0, last)
  changed++
}
inside && table && /}/ {
  table = 0
}
{
  print
}
END {
  if (!changed) {
    print "no delay table of pin odu_ready found" > "/dev/stderr"
    exit 1
  }
}
