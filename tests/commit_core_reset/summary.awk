function field(name,    i, pair) {
  for (i = 2; i <= NF; i++) {
    split($i, pair, "=")
    if (pair[1] == name) return pair[2]
  }
  unparsed = unparsed ? unparsed : NR ": " $0
  return ""
}

function show(text) {
  shown++
  if (shown <= 12) print "  " text
}

/^commit_core_reset_tb: clk [0-9.]+ ns, hclk [0-9.]+ ns, edges -?[0-9]+ to -?[0-9]+, [0-9]+ phases$/ {
  clk = $3
  planned = 2 * ($11 - $9 + 1) * $12
  next
}

/^commit_core_reset_tb: DONE [0-9]+ points, [0-9]+ failing$/ {
  done = 1
  done_points = $3
  done_failing = $5
  next
}

/^  rule [1234]: / {
  details[++detail_count] = $0
  next
}

/^point / {
  points++
  edge = field("edge") + 0
  delay = field("delay") + 0
  bound = field("bound") + 0
  result = field("result")
  if (refuse) {
    resp = field("resp")
    if (resp == "ERROR") {
      refused++
      if (refused == 1 || edge < refused_min) refused_min = edge
      if (refused == 1 || edge > refused_max) refused_max = edge
    } else if (resp == "OKAY") {
      okay++
      if (okay == 1 || edge < okay_min) okay_min = edge
    } else {
      unparsed = unparsed ? unparsed : NR ": " $0
      next
    }
  }
  if (bound > bound_max) bound_max = bound
  if (result == "pass") {
    if (edge >= rule) kept_pass++
    detail_count = 0
    next
  }
  if (result !~ (refuse ? "^rules[1234](,[1234])*$" : "^rules[123](,[123])*$")) {
    unparsed = unparsed ? unparsed : NR ": " $0
    next
  }
  failing++
  if (edge >= rule) {
    kept_fail++
    if (kept_fail <= 3) {
      for (i = 1; i <= detail_count; i++) kept_lines[++kept_line_count] = details[i]
      kept_lines[++kept_line_count] = $0
    }
  } else if (failing <= 3) {
    for (i = 1; i <= detail_count; i++) window_lines[++window_line_count] = details[i]
    window_lines[++window_line_count] = $0
  }
  if (failing == 1 || edge < edge_min) edge_min = edge
  if (failing == 1 || edge > edge_max) edge_max = edge
  if (failing == 1 || delay < delay_min) delay_min = delay
  if (failing == 1 || delay > delay_max) delay_max = delay
  detail_count = 0
  next
}

{
  unparsed = unparsed ? unparsed : NR ": " $0
}

END {
  name = "commit-core-reset"
  if (status != 0) problem = "the simulator exited with " status
  else if (clk == "") problem = "no header line"
  else if (clk + 0 != period + 0) problem = "the bench ran clk at " clk " ns, not " period " ns"
  else if (unparsed != "") problem = "line not understood, " unparsed
  else if (!done) problem = "the sweep did not finish"
  else if (points != planned || done_points != planned || done_failing != failing + 0) \
    problem = points " point lines, " planned " planned, the bench counts " done_points " and " done_failing " failing"
  else if (!refuse && kept_pass + kept_fail == 0) problem = "no point keeps the integration rule"
  if (problem != "") {
    print "FAIL " name ": " problem
    exit 1
  }

  printf "%s: clk %s ns, %d points, %d break a rule; COMMIT must read 1 in data phases ending at hclk edge %d after the rise or later\n", \
    name, clk, points, failing, bound_max + 1
  if (refuse) {
    if (refused > 0) {
      printf "%s: %d points refuse the swept COMMIT with ERROR, address phase at hclk edge %d to %d after the rise of rst_n; %d end OKAY, from edge %d\n", \
        name, refused, refused_min, refused_max, okay + 0, okay_min
    } else {
      printf "%s: no point refuses the swept COMMIT; %d end OKAY, from edge %d\n", name, okay + 0, okay_min
    }
    if (failing > 0) {
      print "FAIL " name ": a COMMIT across the rise of rst_n breaks release 2.1's rules at " failing " points"
      for (i = 1; i <= window_line_count; i++) show(window_lines[i])
      for (i = 1; i <= kept_line_count; i++) show(kept_lines[i])
      exit 1
    }
    if (refused == 0) {
      print "FAIL " name ": no COMMIT write was refused, so the sweep does not reach the core reset"
      exit 1
    }
    print "PASS " name ": every COMMIT across the rise of rst_n keeps release 2.1's rules (" points " points)"
    exit 0
  }
  if (failing > 0) {
    printf "%s: window from address phase at hclk edge %d to edge %d after the rise of rst_n, %.3f to %.3f ns from the rise\n", \
      name, edge_min, edge_max, delay_min, delay_max
  }
  printf "%s: %d points keep the rule (address phase at hclk edge %d or later), %d of them break a rule\n", \
    name, kept_pass + kept_fail, rule, kept_fail + 0

  if (kept_fail > 0) {
    print "FAIL " name ": a COMMIT that keeps the integration rule breaks the rules of the core reset at " kept_fail " points"
    for (i = 1; i <= kept_line_count; i++) show(kept_lines[i])
    exit 1
  }
  if (failing == 0) {
    print "FAIL " name ": listed miss now passes, no COMMIT near the rise of rst_n breaks a rule"
    exit 1
  }
  print "MISS " name ": a COMMIT up to " edge_max " hclk edges after rst_n rises is taken before the core copies the set " \
    "again, so COMMIT reads 0 while the copy is pending and a second COMMIT changes the transfer registers (" \
    failing " points)"
  for (i = 1; i <= window_line_count; i++) show(window_lines[i])
}
