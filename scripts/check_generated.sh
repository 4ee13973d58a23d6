#!/usr/bin/env bash
# Generated files against their generators
set -eu
root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
cd "$root"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# Regenerate the ROM tables in a scratch copy
echo "check-generated: regenerating rtl/sine_table.v and rtl/rsqrt_seed_table.v in $root"
mkdir -p "$scratch/scripts" "$scratch/rtl"
cp scripts/gen_tables.py "$scratch/scripts/"
python3 "$scratch/scripts/gen_tables.py" >/dev/null
for table in sine_table rsqrt_seed_table; do
    if ! cmp -s "$scratch/rtl/$table.v" "rtl/$table.v"; then
        echo "check-generated: rtl/$table.v differs from what scripts/gen_tables.py writes"
        status=1
    fi
done

# Regenerate the bench cases
echo "check-generated: regenerating the model's cases in tests/cases"
python3 model/gen_cases.py --out "$scratch/cases" >/dev/null
for case in "$scratch"/cases/*/; do
    name=$(basename "$case")
    if ! diff -r "$case" "tests/cases/$name" >/dev/null 2>&1; then
        echo "check-generated: tests/cases/$name differs from what model/gen_cases.py writes"
        status=1
    fi
done
for marker in tests/cases/*/GENERATED; do
    name=$(basename "$(dirname "$marker")")
    [ -d "$scratch/cases/$name" ] || { echo "check-generated: tests/cases/$name is no longer generated"; status=1; }
done

if [ "$status" -eq 0 ]; then
    echo "check-generated: PASS"
else
    echo "check-generated: FAIL"
fi
exit "$status"
