#!/bin/sh
# ============================================================================
# ci_step.sh : run one CI step and record its times
# ============================================================================

records=$1
shift

elapsed() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

# Table by start time
if [ $# -eq 0 ]; then
  [ -s "$records" ] || { echo "no CI step was recorded in $records"; exit 1; }
  first=""
  last=0
  printf '%-16s %-8s  %-8s  %7s  %s\n' step start end elapsed result
  sort -n "$records" > "$records.sorted" || exit 1
  while read -r begin end name start stop result; do
    printf '%-16s %-8s  %-8s  %7s  %s\n' "$name" "$start" "$stop" "$(elapsed $((end - begin)))" "$result"
    if [ -z "$first" ]; then
      first=$begin
      first_start=$start
    fi
    if [ "$end" -gt "$last" ]; then
      last=$end
      last_stop=$stop
    fi
  done < "$records.sorted"
  rm -f "$records.sorted"
  printf '%-16s %-8s  %-8s  %7s\n' total "$first_start" "$last_stop" "$(elapsed $((last - first)))"
  exit 0
fi

# One step
name=$1
shift
begin=$(date +%s)
start=$(date +%T)
echo "== $name started at $start: $*"
"$@"
status=$?
end=$(date +%s)
stop=$(date +%T)
if [ $status -eq 0 ]; then
  result=pass
else
  result="FAIL (exit $status)"
fi
echo "== $name ended at $stop after $(elapsed $((end - begin))): $result"
echo "$begin $end $name $start $stop $result" >> "$records"
exit $status
