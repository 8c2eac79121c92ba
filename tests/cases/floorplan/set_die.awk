# Bad input of the floorplan check: gives a DEF (placed or floorplan) another die from the same
# origin. With neither width nor height given (awk -v width=UM -v height=UM), the die becomes
# 2,419.20 x 1,209.60 um: 4,998 sites by 314 rows inside the margins and 2:1, but 2,926,264 um2,
# over the goal of 2,913,800 um2. A size given alone leaves the other as it was.
BEGIN {
  if (width == "" && height == "") { width = 2419.20; height = 1209.60 }
}
$1 == "DIEAREA" && $2 == "(" && $6 == "(" {
  x = (width == "") ? $7 : int(width * 1000 + 0.5)
  y = (height == "") ? $8 : int(height * 1000 + 0.5)
  printf "DIEAREA ( %s %s ) ( %d %d ) ;\n", $3, $4, x, y
  next
}
{ print }
