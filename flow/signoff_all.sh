#!/usr/bin/env bash
# Sign-off run driver

set -u

usage() {
  echo "usage: signoff_all.sh FOLDER begin | step NAME [--pending KEY MISS] [NEEDED ...] -- COMMAND ... | end SUMMARY" >&2
  exit 2
}

[ $# -ge 2 ] || usage
folder=$1
action=$2
shift 2
table=$folder/steps.tsv

case $action in
begin)
  # Start an empty record, and note whether earlier results are reused
  rm -rf "$folder"
  mkdir -p "$folder"
  : > "$table"
  date -u '+%Y-%m-%d %H:%M UTC' > "$folder/started"
  reused=""
  for results in build/bank_slice/results build/casper_jpu/results; do
    [ -d "$results" ] && reused="$reused $results"
  done
  echo "${reused:- none}" > "$folder/reused"
  echo "signoff: steps and their logs go to $folder"
  ;;

step)
  [ -f "$table" ] || { echo "signoff: no run has begun in $folder" >&2; exit 2; }
  [ $# -ge 1 ] || usage
  name=$1
  shift
  pending_key=""
  pending_miss=""
  if [ "${1:-}" = "--pending" ]; then
    [ $# -ge 3 ] || usage
    pending_key=$2
    pending_miss=$3
    shift 3
  fi
  needed=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    needed+=("$1")
    shift
  done
  [ $# -ge 2 ] || usage
  shift

  # Skip a step whose inputs were not built, and record it as failed
  for step in "${needed[@]}"; do
    if ! awk -F '\t' -v step="$step" '$1 == step && ($2 == "pass" || $2 == "open") { found = 1 } END { exit !found }' "$table"; then
      echo "signoff: $name skipped, because $step did not pass"
      printf '%s\tskipped\t-\t0.0\tneeds %s\n' "$name" "$step" >> "$table"
      exit 0
    fi
  done

  # Run the step with its output in a log of its own
  echo "signoff: $name started: $*"
  start=$(date +%s)
  "$@" > "$folder/$name.log" 2>&1
  status=$?
  minutes=$(awk -v seconds=$(( $(date +%s) - start )) 'BEGIN { printf "%.1f", seconds / 60 }')

  # Keep sign-off's verdict, or else the last line that the step printed
  # other than make's own error lines
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$folder/$name.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict=$(grep -v -E '^[[:space:]]*$|^make(\[[0-9]+\])?: \*\*\*' "$folder/$name.log" | tail -n 1 | cut -c 1-120)
  fi
  verdict=$(printf '%s' "$verdict" | tr '\t' ' ')
  # A failing own check whose miss stands in signoff/pending is open, not failed,
  # as long as its log shows the miss itself rather than a crash
  if [ $status -ne 0 ] && [ -n "$pending_key" ] && grep -q "^$pending_key[[:space:]]" signoff/pending \
    && grep -q -E "$pending_miss" "$folder/$name.log"; then
    result=open
    verdict="listed in signoff/pending as $pending_key: $verdict"
  elif [ $status -ne 0 ]; then
    result=fail
  elif [[ $verdict == "SIGNOFF OPEN"* ]]; then
    result=open
  else
    result=pass
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$result" "$status" "$minutes" "$verdict" >> "$table"
  echo "signoff: $name $result (exit $status, $minutes min): $verdict"
  exit 0
  ;;

end)
  [ -f "$table" ] || { echo "signoff: no run has begun in $folder" >&2; exit 2; }
  [ $# -eq 1 ] || usage
  summary=$1

  # Count the results
  failed=$(awk -F '\t' '$2 == "fail" || $2 == "skipped"' "$table" | wc -l)
  open=$(awk -F '\t' '$2 == "open"' "$table" | wc -l)
  steps=$(wc -l < "$table")
  if [ "$steps" -eq 0 ]; then
    line="SIGNOFF RUN FAIL (no step ran)"
  elif [ "$failed" -gt 0 ]; then
    line="SIGNOFF RUN FAIL ($failed of $steps steps failed or were skipped)"
  elif [ "$open" -gt 0 ]; then
    line="SIGNOFF RUN OPEN ($open of $steps steps open, the rest passed)"
  else
    line="SIGNOFF RUN PASS (all $steps steps passed)"
  fi

  # Write the summary and show it
  commit=$(git rev-parse HEAD)
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit with uncommitted changes"
  fi
  {
    echo "Casper-JPU sign-off run"
    echo "commit $commit"
    echo "started $(cat "$folder/started"), finished $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "results present at the start:$(cat "$folder/reused")"
    echo "logs in $folder"
    echo
    awk -F '\t' 'BEGIN { printf "%-18s %-8s %5s %8s  %s\n", "step", "result", "exit", "minutes", "verdict or last line" }
      { printf "%-18s %-8s %5s %8s  %s\n", $1, $2, $3, $4, $5 }' "$table"
    echo
    echo "$line"
  } > "$summary"
  cat "$summary"
  [ "$failed" -eq 0 ] && [ "$steps" -gt 0 ]
  ;;

*)
  usage
  ;;
esac
