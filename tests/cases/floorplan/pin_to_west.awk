# Bad input of the floorplan check: moves pin rst of a placed DEF from the west end of the north
# edge to the west edge at y = 600 um, where that edge has no pin, on the west edge's layer
# (Metal3) so that its layer stays right for the edge (awk -v pin=NAME for another pin).
BEGIN { if (pin == "") pin = "rst" }
/^PINS / { inside = 1 }
/^END PINS/ { inside = 0 }
inside && $1 == "-" { current = $2 }
inside && current == pin && $0 ~ /\+ LAYER / { print "        + LAYER Metal3 ( -360 -100 ) ( 360 100 )"; next }
inside && current == pin && $0 ~ /\+ PLACED / { print "        + PLACED ( 360 600000 ) N ;"; next }
{ print }
