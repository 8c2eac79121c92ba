# Ties the input buffer of out_ready high, so that the engine takes every word it offers
# whether the receiver is ready or not (a netlist that ignores backpressure)
/\.A\(out_ready\)/ {
  sub(/\.A\(out_ready\)/, ".A(1'b1)")
  tied++
}
{ print }
END { if (tied != 1) { print "ignore_ready.awk: " tied + 0 " out_ready inputs tied, expected 1" > "/dev/stderr"; exit 1 } }
