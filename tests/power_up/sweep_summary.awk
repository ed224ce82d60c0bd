# Latest first edges, fewest edges in reset and shortest phases over the POWER-UP lines of a sweep
function figure(pattern) {
  if (!match($0, pattern)) { print "sweep: unparsed line: " $0; failed = 1; exit 1 }
  text = substr($0, RSTART, RLENGTH)
  sub(/^[^0-9]*/, "", text)
  return text + 0
}

/^POWER-UP port/ {
  ports++
  first = figure("first lane clock edge [0-9.]+")
  full = figure("first full-rate edge [0-9.]+")
  edges = figure("[0-9]+ edges with")
  shortest = figure("shortest phase [0-9.]+")
  if (first > latest_first) latest_first = first
  if (full > latest_full) latest_full = full
  if (ports == 1 || edges < fewest) fewest = edges
  if (ports == 1 || shortest < shortest_all) shortest_all = shortest
  if (match($0, /ending at [0-9.]+/)) {
    short_ports++
    end_time = substr($0, RSTART + 10, RLENGTH - 10) + 0
    if (end_time > latest_short) latest_short = end_time
  }
}

END {
  if (failed) exit 1
  if (ports == 0) { print "sweep: no POWER-UP line"; exit 1 }
  printf "sweep: %d ports, latest first lane clock edge %.4f ns, latest first full-rate edge %.4f ns, fewest edges with rst_lane_n low %d, shortest phase %.4f ns, %d ports with phases under 445 ps, the last ending at %.4f ns\n", ports, latest_first, latest_full, fewest, shortest_all, short_ports, latest_short
}
