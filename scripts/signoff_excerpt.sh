#!/bin/bash
# Writes the excerpt of a "make signoff" log that runs/signoff/ keeps: sign-off's verdict lines and notes, the
# worst paths, and the own checks' result lines. Usage: scripts/signoff_excerpt.sh LOG "first line" > EXCERPT
set -euo pipefail
log=$1
echo "$2 (excerpt written by scripts/signoff_excerpt.sh: sign-off's verdict lines and notes, the worst paths and the own checks' result lines)"
echo
grep -E '^(PASS|FAIL|N/A|OPEN|SIGNOFF) |^        note: ' "$log"
echo
grep -E '^(func|shift) (SS|FF) (setup|hold): |^  (launch|clock uncertainty)' "$log"
echo
grep -E '^(floorplan|scan-chains|scan-shift|reset-x|latency|gating|check-gating|idle-ratio|macro-power|clock-report|check-abstract|port-timing|check-models|check-liberty|check-floorplan|check-spares|loadless-cells)[a-z-]*: |^[0-9]+ cells, SLVT|^[0-9]+ chains|^run +cycles|^build/(wue|eco|fast|fast_eco|compact)/gating|^(SS|TT|FF) +(clk|ring_clk)|^corner clock|^group|^(clock network|registers|logic|standard cells|macros, left out) ' "$log" \
  | grep -v '^check-models: .*\(no arc\|clock port\|not compared\|setup alone\)' | grep -v '^scan-shift: chain [0-9]*, clk, 382 flops' || true
grep -E '^slew-by-origin: |^floorplan check passed|^die [0-9.]+ x ' "$log" || true
grep -E '^build/(wue|fast)/(final|synth)/wue\.(def|v): ' "$log" | sort -u || true
grep -E '^(metal eco|splice-routes|netlist-patch|mask-diff): |^masks changed: |^# [0-9]+ nets rerouted|^BENCH (PASS|FAIL)' "$log" | sort | uniq -c \
  | sed 's/^ *1 //; s/^ *\([0-9]*\) \(.*\)$/\2 (\1 times)/' || true
# the proofs: each verdict under the folder of its job
awk 'match($0, /cd \$\(realpath [^)]*\)/) { job = substr($0, RSTART + 14, RLENGTH - 15) }
     match($0, /Verdict: [A-Z-]+ \(exit [0-9]+\)/) { print "proof " job ": " substr($0, RSTART + 9, RLENGTH - 9) }
     match($0, /points that differ[^(]*\([0-9]+\)/) { n = substr($0, RSTART, RLENGTH); sub(/.*\(/, "", n); sub(/\)/, "", n)
       print "proof " job ": " n " points differ" }' "$log"
echo
grep -E '^make(\[[0-9]\])?: \*\*\*|^rc=' "$log" || true
