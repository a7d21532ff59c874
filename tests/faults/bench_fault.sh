#!/bin/sh
# Deliberate test bug: plants one fault of a memory clock or of a memory's probe in a
# copy of the RTL or of a memory model, so that the testbench's power monitor is seen
# to fail on it. Never applied to the sources themselves.
#
#   tests/faults/bench_fault.sh NAME FILE
#
#   open    u_ref_gate held open (FILE: iqc.sv of the 1.2 RTL)
#   closed  u_dac_gate closed on every write access (FILE: iqc.sv of the 1.2 RTL)
#   stray   u_lb_gate clocked by the inverted core clock, so that the loopback memory's
#           clock pin rises at falling core edges (FILE: iqc.sv of the 1.2 RTL)
#   still   the loopback memory's clock pin held low (FILE: iqc.sv of the 1.1 RTL)
#   drop    the probe of a fakeram_256x64 model leaves out the 100th cycle with its
#           chip enable high (FILE: a copy of macros/fakeram_256x64.sv)
#
# The edit must change exactly the lines that it names, else the script fails.
set -eu
name=$1
file=$2
test -f "$file" || { echo "bench_fault.sh: no file $file"; exit 1; }
case "$name" in
  open)   lines=1; edit='/u_ref_gate (/,/);/ s/(ref_ce)/(1'"'"'b1)/' ;;
  closed) lines=1; edit='/u_dac_gate (/,/);/ s/(dac_ce)/(dac_ce \&\& !dac_we)/' ;;
  stray)  lines=1; edit='/u_lb_gate (/,/);/ s/(clk_core)/(!clk_core)/' ;;
  still)  lines=1; edit='/u_lb_mem (/,/);/ s/(clk_core)/(1'"'"'b0)/' ;;
  drop)   lines=2; edit='s/^  int        probe;$/  int        probe;\n  int        left_out = 0;/
s/^    iqc_power_probe_pkg::rise(probe, ce_in, we_in);$/    left_out = left_out + (ce_in ? 1 : 0); if (!(ce_in \&\& left_out == 100)) iqc_power_probe_pkg::rise(probe, ce_in, we_in);/' ;;
  *) echo "bench_fault.sh: no fault named $name"; exit 1 ;;
esac
cp "$file" "$file.before"
sed -i "$edit" "$file"
changed=$(diff "$file.before" "$file" | grep -c '^>' || true)
rm -f "$file.before"
if [ "$changed" != "$lines" ]; then
  echo "bench_fault.sh: $name changed $changed lines of $file, not $lines"
  exit 1
fi
echo "bench_fault.sh: $name planted in $file"
