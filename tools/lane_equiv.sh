#!/bin/sh
# Lane equivalence against a patched lane

# Take the settings from tools/lane_equiv.mk
run_dir=$1
expect=${LANE_EXPECT:-0}
root=$(cd "$(dirname "$0")/.." && pwd -P)
begin=$(date +%s)

fail() {
  echo "LANE EQUIV FAIL: $*"
  exit 1
}

step() {
  echo "lane-equiv: $* ($(( $(date +%s) - begin )) s)"
}

# Check the inputs
test -f "$LANE_PATCH" || fail "no patch $LANE_PATCH"
test -f "$LANE_LIB" || fail "no library $LANE_LIB"
taskset -c "$LANE_CPUS" true 2>/dev/null || fail "cannot pin to cores $LANE_CPUS"
for file in $LANE_RTL; do
  test -f "$root/$file" || fail "no RTL file $file"
done

# Work in the real folder, with the inputs one folder below
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, and build/ is often a link.
mkdir -p "$run_dir" || fail "cannot make $run_dir"
run_dir=$(cd "$run_dir" && pwd -P)
cd "$run_dir" || exit 1
rm -rf in eqcheck.work.* ./*.log ./*.json ./*.out ./*.status job_*.yaml
mkdir -p in/unpatched in/patched

# Copy the lane sources and patch one copy
for file in $LANE_RTL; do
  mkdir -p "in/unpatched/$(dirname "$file")" "in/patched/$(dirname "$file")"
  cp "$root/$file" "in/unpatched/$file"
  cp "$root/$file" "in/patched/$file"
done
patch -d in/patched -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$LANE_PATCH" > patch.log 2>&1 \
  || { cat patch.log; fail "$(basename "$LANE_PATCH") does not apply cleanly"; }
step "patched the lane with $(basename "$LANE_PATCH"):"
diff in/unpatched/rtl/fsc_lane.v in/patched/rtl/fsc_lane.v | grep '^[<>]' | sed 's/^/  /'
unpatched=$(for file in $LANE_RTL; do printf 'in/unpatched/%s ' "$file"; done)
patched=$(for file in $LANE_RTL; do printf 'in/patched/%s ' "$file"; done)

# Write both references and synthesize the patched lane
step "writing the references of the unpatched and the patched RTL"
gatesyn ref --top fsc_lane --lib "$LANE_LIB" -o in/unpatched.v --findings in/unpatched.findings $unpatched \
  > unpatched_ref.log 2>&1 || { tail -5 unpatched_ref.log; fail "the unpatched reference could not be written"; }
gatesyn ref --top fsc_lane --lib "$LANE_LIB" -o in/patched.v --findings in/patched.findings $patched \
  > patched_ref.log 2>&1 || { tail -5 patched_ref.log; fail "the patched reference could not be written"; }
echo "  reference findings:$(cut -d' ' -f1 in/unpatched.findings | sort | uniq -c | tr -s ' ' | tr '\n' ',' | sed 's/,$//')"

step "synthesizing the patched lane"
taskset -c "$LANE_CPUS" gatesyn --top fsc_lane --lib "$LANE_LIB" --threads "$LANE_THREADS" --same-polarity --stages in/stages \
  -o in/patched_netlist.v $patched > synth.log 2>&1 || { tail -5 synth.log; fail "the patched lane could not be synthesized"; }
grep 'FLOW-040' synth.log | sed 's/^.*\] /  /'

# Run one job: the patched netlist against a reference
prove() {
  liberty="'$LANE_LIB'"
  sed -e "s|@GOLDEN@|$1|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$LANE_THREADS|" -e "s|@BUDGET@|$LANE_BUDGET|" \
    "$root/tools/lane_equiv.yaml" > "job_$1.yaml"
  { taskset -c "$LANE_CPUS" eqcheck --config "job_$1.yaml"; echo $? > "$1.status"; } 2>&1 | tee "$1.out" \
    | grep --line-buffered 'Verdict' | sed 's/^\(\[[^]]*\] \)*/  /'
  status=$(cat "$1.status")
  verdict=$(grep -o 'Verdict: [A-Z]*' "$1.out" | tail -1)
}

# Prove first that the netlist is the patched RTL
step "proving the patched netlist against the patched RTL, at most $LANE_BUDGET s"
prove patched
step "eqcheck exit $status"
[ "$status" = 0 ] || fail "the patched netlist is not shown equal to the patched RTL: exit $status, ${verdict:-no verdict}; see $run_dir/patched.out"

# Then compare it with the unpatched RTL
step "proving the patched netlist against the unpatched RTL, at most $LANE_BUDGET s"
prove unpatched
step "eqcheck exit $status"

if [ "$expect" = 0 ]; then
  [ "$status" = 0 ] || fail "the patched lane is not shown equal to the unpatched lane: exit $status, ${verdict:-no verdict}; see $run_dir/unpatched.out"
  echo "LANE EQUIV PASS: $(basename "$LANE_PATCH") leaves every output of fsc_lane as it is, in $(( $(date +%s) - begin )) s"
else
  [ "$status" = "$expect" ] || fail "the wrong patch ended with exit $status, not $expect: ${verdict:-no verdict}"
  grep 'Found difference\|diagnosis: points' unpatched.out | head -2 | sed 's/^\(\[[^]]*\] \)*/  /'
  echo "LANE EQUIV CASE PASS: the check found $(basename "$LANE_PATCH") different from the lane"
fi
