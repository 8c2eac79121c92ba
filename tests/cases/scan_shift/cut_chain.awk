!done && /\.SCD\(/ {
  sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
  done = 1
}
{ print }
