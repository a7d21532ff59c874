#!/bin/sh
# Deliberate test bug: plants one fault of the tap store's word check in a copy of the 1.3
# RTL, so that the testbench is seen to fail on it. Never applied to the sources themselves.
#
#   tests/faults/store_fault.sh NAME FILE
#
#   read_ignores_accumulator  the read check folds no accumulator bit into the expected
#                             check nibble (FILE: iqc_taps.sv of the 1.3 RTL)
#   write_without_parity      the written check nibble is the bare tag nibble, as in 1.2
#                             (FILE: iqc_taps.sv of the 1.3 RTL)
#
# The edit must change exactly one line, else the script fails.
set -eu
name=$1
file=$2
test -f "$file" || { echo "store_fault.sh: no file $file"; exit 1; }
case "$name" in
  read_ignores_accumulator) edit='/u_read_check (/,/);/ s/(rd_q\[23:0\])/('"'"'0)/' ;;
  write_without_parity)     edit='/u_commit_check (/,/);/ s/(commit_word)/('"'"'0)/' ;;
  *) echo "store_fault.sh: no fault named $name"; exit 1 ;;
esac
cp "$file" "$file.before"
sed -i "$edit" "$file"
changed=$(diff "$file.before" "$file" | grep -c '^>' || true)
rm -f "$file.before"
if [ "$changed" != "1" ]; then
  echo "store_fault.sh: $name changed $changed lines of $file, not 1"
  exit 1
fi
echo "store_fault.sh: $name planted in $file"
