# Bad input of the floorplan check: swaps the places of two pins of a placed DEF, by default
# trk_data[0] and trk_data[1], neighbours on the west edge (awk -v a=NAME -v b=NAME for others).
# The PINS section is held until its end, where the two PLACED lines trade places.
BEGIN {
  if (a == "") a = "trk_data[0]"
  if (b == "") b = "trk_data[1]"
}
/^PINS / { inside = 1 }
inside {
  held[++count] = $0
  if ($1 == "-") pin = $2
  if ($0 ~ /\+ PLACED/) {
    if (pin == a) at_a = count
    if (pin == b) at_b = count
  }
  if ($0 ~ /^END PINS/) {
    if (!at_a || !at_b) { print "swap_pins.awk: pin " (at_a ? b : a) " not found" > "/dev/stderr"; exit 1 }
    line = held[at_a]; held[at_a] = held[at_b]; held[at_b] = line
    for (i = 1; i <= count; i++) print held[i]
    inside = 0
  }
  next
}
{ print }
