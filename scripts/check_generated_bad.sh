#!/usr/bin/env bash
# The generated-file check on a damaged copy, which must fail
set -eu
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Copy the generators and their outputs, then damage one table entry
mkdir -p "$scratch/tests"
cp -r rtl scripts model "$scratch/"
cp -r tests/cases "$scratch/tests/"
sed -i '0,/11'"'"'d2047/s//11'"'"'d2046/' "$scratch/rtl/sine_table.v"
if cmp -s rtl/sine_table.v "$scratch/rtl/sine_table.v"; then
    echo "check-generated-bad: could not damage the copy"
    exit 1
fi

echo "check-generated-bad: running the check on a copy with one sine entry changed, which must fail"
if scripts/check_generated.sh "$scratch"; then
    echo "check-generated-bad: the check passed a damaged table"
    exit 1
fi
echo "check-generated-bad: the check failed, as it must"
