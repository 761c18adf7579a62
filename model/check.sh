#!/bin/bash
set -u
source=$1
name=$2
expect=$3
shift 3
dir=${MODEL_DIR:-build/model}
threads=${THREADS:-4}
limit=300

command -v rumur > /dev/null || { echo "$name: rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$dir"

# every edit that builds a variant must change the model, or the variant would silently be the design
cp "$source" "$dir/$name.m"
for expression in "$@"; do
  cp "$dir/$name.m" "$dir/$name.before"
  sed -i "$expression" "$dir/$name.m"
  if cmp -s "$dir/$name.m" "$dir/$name.before"; then
    echo "$name: edit '$expression' changed nothing"
    exit 1
  fi
done
rm -f "$dir/$name.before"

rumur --quiet --deadlock-detection stuttering --threads "$threads" --output "$dir/$name.c" "$dir/$name.m" || exit 1
cc -std=gnu11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "$name: stopped after $limit s"
  exit 1
fi

states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/$name.log" | tail -1)
if grep -q 'No error found' "$dir/$name.log"; then
  result=pass
elif grep -q 'error(s) found' "$dir/$name.log"; then
  result=fail
  reason=$(grep -A3 'error trace for the error' "$dir/$name.log" | sed -n '3p;4p' | grep -v '^$' | head -1 | sed 's/^[[:space:]]*//')
else
  echo "$name: no verdict, see $dir/$name.log"
  exit 1
fi

printf '%-24s %-9s %s, %d s\n' "$name" "$result" "$states" "$seconds"
if [ "$result" = fail ]; then
  echo "  $reason"
  echo "  trace in $dir/$name.log"
fi
[ "$result" = "$expect" ]
