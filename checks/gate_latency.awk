# BENCH
/^BENCH PASS$/ { bench_pass++ }
/^BENCH FAIL$/ { bench_fail++ }
/^MISMATCH / { mismatches++ }
/^[0-9]+ edges, [0-9]+ checked, [0-9]+ mismatches$/ { checked = $3; counted = $5 }

# LATENCY
/^latency (branch [0-9]+|all branches): first carrier [0-9-]+ cycles, last carrier [0-9-]+ cycles$/ {
  name = ($2 == "branch") ? $3 : "all"
  sub(/:$/, "", name)
  first[name] = $(NF - 5)
  last[name] = $(NF - 1)
  if (!(name in seen)) order[++lines] = name
  seen[name] = 1
}

# WRITE QUEUES
/^QUEUES / {
  queues++
  if ($NF != "PASS") queue_fail++
  for (i = 1; i < NF; i++) {
    if ($i == "count" && $(i - 1) == "largest" && $(i + 1) + 0 > largest) largest = $(i + 1) + 0
    if ($i == "in" && $(i + 2) == "bank") waiting += $(i + 1)
    if ($(i + 1) == "faults") faults += $i
  }
}
/^QUEUE FAULT / { queue_faults++ }

END {
  if (!bench_pass && !bench_fail) {
    print "GATE the run gave no bench result FAIL"
    exit 1
  }

  problems = ""
  if (bench_pass != 1 || bench_fail) problems = problems ", no BENCH PASS"
  if (mismatches || counted != 0) problems = problems sprintf(", %d mismatches", counted != "" ? counted : mismatches)
  if (checked == "") problems = problems ", no count of checked edges"

  figures = ""
  if (run == "latency") {
    for (b = 0; b < branches; b++) {
      if (!((b "") in seen)) { problems = problems sprintf(", no latency line of branch %d", b); continue }
      figures = figures sprintf("%s%d", b ? ", " : "", first[b])
    }
    if (!("all" in seen)) problems = problems ", no latency line of all branches"
    reference = first[0]
    for (n = 1; n <= lines; n++) {
      name = order[n]
      if (first[name] != reference || last[name] != reference)
        problems = problems sprintf(", %s at %s and %s cycles against %s", name == "all" ? "all branches" : "branch " name,
                                    first[name], last[name], reference)
      if (first[name] > limit || last[name] > limit)
        problems = problems sprintf(", %s over %d cycles", name == "all" ? "all branches" : "branch " name, limit)
    }
    figures = sprintf("branches 0 to %d at %s cycles to the first and last carrier, limit %d, ", branches - 1, figures,
                      limit)
  }

  if (queues != branches) problems = problems sprintf(", %d of %d queue summaries", queues, branches)
  if (queue_fail || queue_faults || faults) problems = problems sprintf(", %d queue faults", faults > queue_faults ? faults : queue_faults)

  printf "GATE %s%d edges checked against the model, the write queues of %d partitions reached a largest count of %d and a noise write waited in %d bank cycles",
         figures, checked, queues, largest, waiting
  if (problems == "") print " PASS"
  else print problems " FAIL"
}
