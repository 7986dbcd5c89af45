# Copy of a SPEF with the resistors of one net multiplied: awk -v net=NAME -v scale=FACTOR
# The net is found by its name or by its entry in the name map.
$1 ~ /^\*[0-9]+$/ && $2 == net && id == "" { id = $1 }
$1 == "*D_NET" { inside = ($2 == id || $2 == net) }
/^\*(CONN|CAP|END)/ { resistors = 0 }
resistors && NF == 4 { $4 = $4 * scale; scaled++ }
/^\*RES/ { resistors = inside }
{ print }
END { if (!scaled) { print "no resistor of " net " found" > "/dev/stderr"; exit 1 } }
