#!/bin/sh
# Core equivalence run

# Take the settings from tools/equiv.mk
run_dir=$1
expect=${EQUIV_EXPECT:-0}
root=$(cd "$(dirname "$0")/.." && pwd -P)
begin=$(date +%s)

fail() {
  echo "CORE EQUIV FAIL: $*"
  exit 1
}

step() {
  echo "core-equiv: $* ($(( $(date +%s) - begin )) s)"
}

# Check the inputs
test -f "$EQUIV_DB" || fail "no layout database $EQUIV_DB"
test -f "$EQUIV_STAGES/hints.lec" || fail "no synthesis stages in $EQUIV_STAGES; synthesis must write them beside its netlist"
for lib in $EQUIV_LIBS; do
  test -f "$lib" || fail "no library $lib"
done

# Work in the real folder, with the inputs one folder below
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, and build/ is often a link.
mkdir -p "$run_dir" || fail "cannot make $run_dir"
run_dir=$(cd "$run_dir" && pwd -P)
cd "$run_dir" || exit 1
rm -rf in eqcheck.work.* report.json eqcheck.log eqcheck.out job.yaml
mkdir in

# Write the netlist from the database
step "writing the netlist of $EQUIV_DB"
NETLIST_DB=$EQUIV_DB NETLIST_OUT=$run_dir/layout.v "$EQUIV_PNR" -exit "$root/scripts/write_netlist.tcl" \
  > write_netlist.log 2>&1 || { tail -5 write_netlist.log; fail "the router could not write the netlist"; }

# Cut the chain tails, which the RTL ties low, off a copy
# The tails reach eng_data[7:0] only in test mode, and the scan shift
# simulation checks them there.
step "cutting the scan chain tails off a copy of the netlist"
ties=""
for chain in 0 1 2 3 4 5 6 7; do
  ties="$ties --tie u_scan_out.u_tail_$chain A 1'b0"
done
edits=""
for file in $EQUIV_EDITS; do
  edits="$edits --edits $file"
done
python3 "$root/scripts/netlist_edit.py" layout.v in/netlist.v $ties $edits > netlist_edit.log 2>&1 \
  || { cat netlist_edit.log; fail "the netlist copy could not be made"; }
sed 's/^/  /' netlist_edit.log

# Write the reference from the RTL
step "writing the reference from $(echo $EQUIV_RTL | wc -w) RTL files"
lib_args=""
for lib in $EQUIV_LIBS; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top fsc_core $lib_args -o in/reference.v --findings in/reference.findings $EQUIV_RTL \
  > reference.log 2>&1 || { tail -5 reference.log; fail "the reference could not be written"; }
echo "  reference findings:$(cut -d' ' -f1 in/reference.findings | sort | uniq -c | tr -s ' ' | tr '\n' ',' | sed 's/,$//')"

# Copy the stages of the synthesis that built the netlist
cp -r "$EQUIV_STAGES" in/stages || fail "cannot copy $EQUIV_STAGES"

# Write the job
liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
  "$root/tools/equiv.yaml" > job.yaml

# Prove
step "proving the netlist against the reference, at most $EQUIV_BUDGET s"
{ eqcheck --config job.yaml; echo $? > status; } 2>&1 | tee eqcheck.out | grep --line-buffered 'eqcheck: \|Verdict' | sed 's/^.*\] //;s/^/  /'
status=$(cat status)
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1)
step "eqcheck exit $status"

if [ "$expect" = 0 ]; then
  [ "$status" = 0 ] || fail "exit $status, ${verdict:-no verdict}; see $run_dir/eqcheck.out"
  echo "CORE EQUIV PASS: $(basename "$EQUIV_DB") equals the RTL in $(( $(date +%s) - begin )) s, ${verdict}"
else
  [ "$status" = "$expect" ] || fail "the bad netlist ended with exit $status, not $expect: ${verdict:-no verdict}"
  grep 'Found difference\|suspect' eqcheck.out | head -3 | sed 's/^.*\] //;s/^/  /'
  echo "CORE EQUIV CASE PASS: the check found the edited netlist different from the RTL, ${verdict}"
fi
