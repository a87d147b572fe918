#!/usr/bin/env bash
set -u

usage() {
  echo "usage: $0 STAGE COMMAND [ARGUMENT...]" >&2
  echo "       $0 --record STAGE START STATUS" >&2
  echo "       $0 --table CSV" >&2
  exit 2
}

# ONE ROW
# Appends "stage,start,end,seconds,status" to STAGE_TIMES, when it is set,
# and returns the command's status.
record() {
  local stage=$1 start=$2 status=$3
  local end
  end=$(date +%s)
  if [ -n "${STAGE_TIMES:-}" ]; then
    # One short write in append mode, so that the rows of stages that end
    # together do not mix.
    mkdir -p "$(dirname "$STAGE_TIMES")" && \
    printf '%s,%s,%s,%d,%d\n' "$stage" "$(date -u -d "@$start" +%FT%TZ)" "$(date -u -d "@$end" +%FT%TZ)" \
      $((end - start)) "$status" >> "$STAGE_TIMES" || {
      echo "stage_time: cannot append to $STAGE_TIMES" >&2
      [ "$status" -ne 0 ] || status=1
    }
  fi
  return "$status"
}

# TABLE
# The rows of one stage add up: its first start, its last end, the sum of
# their seconds and the first failing status.
table() {
  local csv=$1
  if [ ! -s "$csv" ]; then
    echo "stage_time: no stage times in $csv" >&2
    return 1
  fi

  local line number=0 stage start end seconds status start_s end_s
  local rows=()
  while IFS= read -r line; do
    number=$((number + 1))
    IFS=, read -r stage start end seconds status <<< "$line"
    if ! [[ "$line" =~ ^[^,[:space:]]+,[^,]+,[^,]+,[0-9]+,[0-9]+$ ]] \
       || ! start_s=$(date -u -d "$start" +%s 2>/dev/null) \
       || ! end_s=$(date -u -d "$end" +%s 2>/dev/null); then
      echo "stage_time: $csv line $number does not parse: $line" >&2
      return 1
    fi
    rows+=("$stage $start_s $end_s $seconds $status $start $end")
  done < "$csv"

  printf '%s\n' "${rows[@]}" | sort -s -k2,2n | awk '
    {
      if (!($1 in first)) {
        order[++stages] = $1
        first[$1] = $2; first_text[$1] = $6
        last[$1] = $3; last_text[$1] = $7
        status[$1] = 0
      }
      if ($3 > last[$1]) { last[$1] = $3; last_text[$1] = $7 }
      seconds[$1] += $4
      if ($5 != 0 && status[$1] == 0) status[$1] = $5
      if (begin == "" || $2 < begin) begin = $2
      if ($3 > finish) finish = $3
    }
    END {
      printf "%-28s %-20s %-20s %9s  %s\n", "stage", "start", "end", "seconds", "status"
      for (i = 1; i <= stages; i++) {
        name = order[i]
        verdict = "ok"
        if (status[name] != 0) { verdict = "FAIL (exit " status[name] ")"; failed++ }
        total += seconds[name]
        printf "%-28s %-20s %-20s %9d  %s\n", name, first_text[name], last_text[name], seconds[name], verdict
      }
      wall = finish - begin
      printf "total: %d s wall (%d h %02d min from the first start to the last end), %d s in stages, %d of %d stages failed\n",
        wall, int(wall / 3600), int((wall % 3600) / 60), total, failed, stages
    }'
}

case "${1:-}" in
  --table)
    [ $# -eq 2 ] || usage
    table "$2"
    ;;
  --record)
    [ $# -eq 4 ] || usage
    [[ "$3" =~ ^[0-9]+$ && "$4" =~ ^[0-9]+$ ]] || usage
    record "$2" "$3" "$4"
    ;;
  ""|-*)
    usage
    ;;
  *)
    [ $# -ge 2 ] || usage
    stage=$1
    shift
    start=$(date +%s)
    "$@"
    record "$stage" "$start" $?
    ;;
esac
