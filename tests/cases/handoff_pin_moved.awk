# Deliberately bad abstract: pin fwd_clk[2] of the hand-off LEF moves up by 0.1 um, away from its GDS shape

$1 == "PIN" && $2 == "fwd_clk[2]" {
  inside = 1
}
inside && $1 == "RECT" && !moved {
  $3 = sprintf("%.3f", $3 + 0.1)
  $5 = sprintf("%.3f", $5 + 0.1)
  moved = 1
}
$1 == "END" && $2 == "fwd_clk[2]" {
  inside = 0
}
{
  print
}
END {
  if (!moved) {
    print "no RECT of pin fwd_clk[2] found" > "/dev/stderr"
    exit 1
  }
}
