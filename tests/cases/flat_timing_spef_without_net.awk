# Copies a SPEF without the parasitics of the net named by -v net=NAME
/^\*NAME_MAP/ { in_map = 1 }
/^\*(PORTS|D_NET)/ { in_map = 0 }
in_map {
  name = $2
  gsub(/\\/, "", name)
  if (name == net) key = $1
}
$1 == "*D_NET" && ($2 == key || $2 == net) { skip = 1; dropped = 1 }
!skip { print }
skip && $1 == "*END" { skip = 0 }
END {
  if (!dropped) {
    print "no net " net " in the SPEF" > "/dev/stderr"
    exit 1
  }
}
