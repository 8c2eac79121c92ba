# Bad input of the LEF comparison: moves pin rst of a LEF from the north edge to the west edge at
# y = 600 um, on the west edge's layer and shape (Metal3, 0.72 x 0.20 um), as the pin placer would
# put it there (awk -v pin=NAME for another pin).
BEGIN { if (pin == "") pin = "rst" }
$1 == "PIN" && NF == 2 { current = $2 }
current == pin && $1 == "LAYER" { print "      LAYER Metal3 ;"; next }
current == pin && $1 == "RECT" { print "        RECT  0 599.9 0.72 600.1 ;"; next }
{ print }
