# Bad input of the floorplan check: leaves pin flag_crc out of the PINS section of a placed DEF
# (awk -v pin=NAME for another); the section's count is left as it was.
BEGIN { if (pin == "") pin = "flag_crc" }
/^PINS / { inside = 1 }
/^END PINS/ { inside = 0 }
inside && $1 == "-" { dropping = ($2 == pin) }
inside && dropping { next }
{ print }
