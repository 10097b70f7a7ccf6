#!/bin/bash
# Pending rows of signoff/pending against a failed check's log. Sourced by
# scripts/own_checks.sh; run alone as scripts/pending.sh NAME STATUS [LOG] it
# prints one verdict and exits 0 for PASS or OPEN, 1 for FAIL.

# FAILING ITEMS
# One line for each failing item of a check's log: the item, its figure and
# the relation that the figure must keep to its limit. A line that starts
# with "-" is a failure that no pending row can cover, such as a report that
# could not be made. Checks that print no figures have no items.
failing_items() {
  local name=$1 log=$2
  [ -z "$log" ] || [ -f "$log" ] || { echo "- no log at $log"; return; }
  case $name in
    clock_report)
      awk '
        /^clock-report: / { verdict = $0 }
        /^clock-report (func|shift) (SS|FF) / {
          if ($NF == "FAIL" && NF == 10 && $7 == "limit" && ($8 == "<=" || $8 == ">=") && $5 ~ /^-?[0-9]+(\.[0-9]+)?$/) {
            print $2 "/" $3 "/" $4, $5, $8
            listed++
          } else if ($NF == "FAIL" || $NF == "MISSING" || / session failed$/) {
            print "- " $0
          }
        }
        END {
          if (verdict !~ /^clock-report: [0-9]+ item\(s\) over their limits$/) {
            print "- " (verdict == "" ? "no verdict line" : verdict)
          } else {
            split(verdict, word, " ")
            if (word[2] + 0 != listed) print "- the verdict counts " word[2] " items, the report lists " listed
          }
        }' "$log"
      ;;
    floorplan)
      # Only the utilization carries a figure; its row holds it on the side of the target that it misses.
      awk '
        /^check_floorplan: / { verdict = $0 }
        $1 == "FAIL" && $2 == "utilization" && $3 ~ /^[0-9.]+%$/ && match($0, /target [0-9.]+%/) {
          figure = $3 + 0
          target = substr($0, RSTART + 7, RLENGTH - 8) + 0
          print "utilization", figure, (figure > target ? "<=" : ">=")
          next
        }
        $1 == "FAIL" { print "- " $0 }
        END { if (verdict == "") print "- no verdict line" }' "$log"
      ;;
    *)
      echo "- $name prints no figures that a pending row could give"
      ;;
  esac
}

# PENDING ROWS
# A row holds the check's name, the failing items that it covers as
# ITEM=FIGURE (clock report items as MODE/CORNER/ITEM, the floorplan's
# utilization in percent), a bar, and the reason. A failing check is
# open only while every item that fails stands in its row and is no worse
# than the row's figure. A row that cannot be read covers nothing.
record() {
  local name=$1 status=$2 log=${3:-}
  local rows verdict
  if [ "$status" -eq 0 ]; then
    summary+=("PASS  $name")
    return
  fi
  rows=$(grep -E "^$name([[:space:]]|$)" signoff/pending 2>/dev/null)
  if [ -z "$rows" ]; then
    summary+=("FAIL  $name")
    failed=1
    return
  fi
  verdict=$(failing_items "$name" "$log" | PENDING_ROWS=$rows awk '
    BEGIN {
      rows = ENVIRON["PENDING_ROWS"]
      if (split(rows, line, "\n") != 1) { unreadable = "more than one row"; exit }
      count = split(rows, word, /[[:space:]]+/)
      for (i = 2; i <= count && word[i] != "|"; i++) {
        if (!match(word[i], /=-?[0-9]+(\.[0-9]+)?$/) || RSTART == 1) { unreadable = "unreadable item " word[i]; exit }
        item = substr(word[i], 1, RSTART - 1)
        if (item in figure) { unreadable = "item " item " twice"; exit }
        figure[item] = substr(word[i], RSTART + 1)
        items++
      }
      if (i > count) unreadable = "no bar before the reason"
      else if (!items) unreadable = "no items"
    }
    $1 == "-" { sub(/^- /, ""); missed = missed "; " $0; next }
    !($1 in figure) { missed = missed "; " $1 " at " $2 " is not in the row"; next }
    ($3 == "<=" && $2 + 0 > figure[$1] + 0) || ($3 == ">=" && $2 + 0 < figure[$1] + 0) {
      missed = missed "; " $1 " at " $2 " is worse than the row'"'"'s " figure[$1]
      next
    }
    { covered = covered ", " $1 " at " $2; next }
    END {
      if (unreadable != "") print "FAIL  signoff/pending row of this check: " unreadable
      else if (missed != "") print "FAIL  not covered by signoff/pending: " substr(missed, 3)
      else if (covered == "") print "FAIL  no failing item found for signoff/pending to cover"
      else print "OPEN  signoff/pending covers " substr(covered, 3)
    }')
  [ -n "$verdict" ] || verdict="FAIL  no verdict on the pending row"
  summary+=("${verdict:0:4}  $name (${verdict:6})")
  [ "${verdict:0:4}" = OPEN ] || failed=1
}

if [ "${BASH_SOURCE[0]}" = "$0" ]; then
  [ $# -ge 2 ] || { echo "usage: scripts/pending.sh NAME STATUS [LOG]"; exit 2; }
  log=${3:+$(realpath -m "$3")}
  cd "$(dirname "$0")/.." || exit 1
  summary=()
  failed=0
  record "$1" "$2" "$log"
  printf '%s\n' "${summary[@]}"
  exit $failed
fi
