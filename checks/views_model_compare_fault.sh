#!/usr/bin/env bash
# usage: views_model_compare_fault.sh SLICE_MODEL WORK_DIR "MAKE_COMMAND"
# The comparison must pass on the slice's model as built and fail on a copy whose setup check of scan_in[3]
# asks 20 ps less at every table point, so that the model lets that input arrive some 15 ps later than the
# netlist, past the 5 ps by which the model reads it early.
set -uo pipefail
model=$(realpath "$1")
work=$2
run=$3

rm -rf "$work"
mkdir -p "$work/models"
work=$(realpath "$work")
for file in "$(dirname "$model")"/*.lib; do
  ln -s "$file" "$work/models/$(basename "$file")"
done
rm "$work/models/$(basename "$model")"

python3 - "$model" "$work/models/$(basename "$model")" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("scan_in[3]")')
end = text.index('pin(', start + 1)
pin = text[start:end]
check = pin.index('timing_type : setup_rising')
stop = pin.index('timing()', check) if 'timing()' in pin[check:] else len(pin)


def earlier(match):
    return re.sub(r'-?\d+(\.\d+)?', lambda number: f'{float(number.group()) - 20:g}', match.group())


planted = pin[:check] + re.sub(r'values\([^)]*\)', earlier, pin[check:stop]) + pin[stop:]
open(sys.argv[2], 'w').write(text[:start] + planted + text[end:])
EOF
if cmp -s "$model" "$work/models/$(basename "$model")"; then
  echo "fault not planted: no setup check of scan_in[3] in $model"
  exit 1
fi

status=0
$run VIEWS_COMPARE_DIR="$work/base" > "$work/base.log" 2>&1
if [ $? -ne 0 ] || ! grep -q '^VIEWS MODEL COMPARE PASS' "$work/base.log"; then
  echo "the comparison of the model as built did not pass, so the fault shows nothing"
  tail -3 "$work/base.log"
  status=1
fi
$run VIEWS_COMPARE_DIR="$work/planted" VIEWS_COMPARE_MODELS="$work/models" > "$work/planted.log" 2>&1
exit=$?
if [ $exit -eq 0 ] || ! grep -q '^VIEWS MODEL COMPARE FAIL' "$work/planted.log" \
  || ! grep -qE '^FAIL vpk_slice SS [a-z]+ setup: scan_in\[3\] \(scan inputs\) \+[0-9.]+ ps' "$work/planted.log"; then
  echo "the comparison did not catch the optimistic setup check of scan_in[3] (exit $exit)"
  status=1
else
  grep -h '^FAIL' "$work/planted.log" | head -2
fi
if [ $status -eq 0 ]; then
  echo "the comparison failed on the planted optimistic arc, as it must"
fi
exit $status
