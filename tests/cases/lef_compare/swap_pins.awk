# Bad input of the LEF comparison: swaps the shapes of two pins of a LEF, by default out_sof and
# out_eof, neighbours on the east edge (awk -v a=NAME -v b=NAME for others). The file is held
# until its end, where the first RECT lines of the two pins trade places.
BEGIN {
  if (a == "") a = "out_sof"
  if (b == "") b = "out_eof"
}
{ held[++count] = $0 }
$1 == "PIN" && NF == 2 { pin = $2 }
$1 == "RECT" && pin == a && !at_a { at_a = count }
$1 == "RECT" && pin == b && !at_b { at_b = count }
END {
  if (!at_a || !at_b) { print "swap_pins.awk: pin " (at_a ? b : a) " not found" > "/dev/stderr"; exit 1 }
  line = held[at_a]; held[at_a] = held[at_b]; held[at_b] = line
  for (i = 1; i <= count; i++) print held[i]
}
