# Puts the shape of byp_in[0] on Metal4 and drops the Metal5 obstruction.
/^  PIN byp_in\[0\]$/ { in_pin = 1 }
/^  END byp_in\[0\]$/ { in_pin = 0 }
in_pin && /^      LAYER Metal3 ;/ { sub(/Metal3/, "Metal4") }
/^  OBS/ { in_obs = 1 }
in_obs && /^    LAYER Metal5 ;/ { skip = 1; next }
skip && /^     RECT/ { next }
{ skip = 0; print }
