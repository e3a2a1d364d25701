# Port coupling of a partition SPEF

# Read under -path, OpenSTA takes a port node to be on the parent's net and drops the coupling caps at
# that node, although it grounds every other coupling cap. Rewrite each coupling cap at a net's own port
# as a ground cap at that port, which is what the reader does for any other node.

# Track the ports of the current net
/^\*D_NET/ {
  nets++
  split("", ports)
  section = ""
}
/^\*CONN/ { section = "conn" }
/^\*CAP/ { section = "cap" }
/^\*(RES|INDUC|END)/ { section = "" }
section == "conn" && $1 == "*P" { ports[$2] = 1 }

# Ground the coupling caps at those ports
section == "cap" && NF == 4 {
  if ($2 in ports) {
    print $1, $2, $4
    grounded++
    grounded_ports[$2] = 1
    next
  }
  if ($3 in ports) {
    print $1, $3, $4
    grounded++
    grounded_ports[$3] = 1
    next
  }
}

{ print }

END {
  count = 0
  for (port in grounded_ports) {
    count++
  }
  printf "%d nets, %d coupling caps grounded at %d ports\n", nets, grounded, count > "/dev/stderr"
  if (nets == 0) {
    exit 1
  }
}
