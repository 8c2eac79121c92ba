# Bad input of the LEF comparison: moves pin rst by one Metal2 track (0.48 um) along its edge.
/^  PIN rst$/ { inside = 1 }
inside && $1 == "RECT" && NF == 6 {
  printf "        RECT  %.2f %s %.2f %s ;\n", $2 + 0.48, $3, $4 + 0.48, $5
  inside = 0
  next
}
{ print }
