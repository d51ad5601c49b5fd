#!/bin/sh
# The LEF comparison on copies of a good abstract with one fault each, every one of which must
# fail: usage compare_lef_cases.sh LEF
lef=$1
[ -f "$lef" ] || { echo "no LEF at '$lef'"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

python3 scripts/views/compare_lef.py "$lef" "$lef" > /dev/null || { echo "the good LEF fails"; status=1; }

sed 's/^\(  SIZE [0-9.]*\) BY/\1 BY 1 +/; s/^  SIZE \([0-9.]*\) BY 1 + \([0-9.]*\)/  SIZE \1 BY 99.9/' "$lef" > "$work/size.lef"
awk '$0 == "  PIN apb_paddr[0]" {moved = 1} moved && $1 == "RECT" {sub(/12[.]432 0/, "13.432 0"); moved = 0} {print}' \
  "$lef" > "$work/pin_moved.lef"
awk '/^  PIN apb_paddr\[0\]/ {skip = 1} !skip {print} /^  END apb_paddr\[0\]/ {skip = 0}' "$lef" > "$work/pin_gone.lef"
awk 'BEGIN {done = 0} /^  PIN VDD/ {inside = 1} inside && $1 == "RECT" && !done {done = 1; next} {print} /^  END VDD/ {inside = 0}' \
  "$lef" > "$work/supply_shape_gone.lef"
head -c 20000 "$lef" > "$work/truncated.lef"

for case in size pin_moved pin_gone supply_shape_gone truncated; do
  if python3 scripts/views/compare_lef.py "$lef" "$work/$case.lef" > "$work/$case.out" 2>&1; then
    echo "passed but should fail: $case"
    status=1
  else
    echo "fails as it should: $case: $(tail -1 "$work/$case.out")"
  fi
done
exit $status
