#!/bin/sh
# Clip reciprocal entry against the lane

# Take the settings from tools/recip_equiv.mk
run_dir=$1
expect=${RECIP_EXPECT:-0}
root=$(cd "$(dirname "$0")/.." && pwd -P)
begin=$(date +%s)

fail() {
  echo "RECIP EQUIV FAIL: $*"
  exit 1
}

step() {
  echo "recip-equiv: $* ($(( $(date +%s) - begin )) s)"
}

# Check the inputs
test -n "$RECIP_ENTRY" && test -n "$RECIP_BIT" || fail "no entry or bit given"
[ "$RECIP_ENTRY" -ge 0 ] 2>/dev/null && [ "$RECIP_ENTRY" -le 255 ] || fail "entry $RECIP_ENTRY is not 0 to 255"
[ "$RECIP_BIT" -ge 0 ] 2>/dev/null && [ "$RECIP_BIT" -le 15 ] || fail "bit $RECIP_BIT is not 0 to 15"
test -d "$RECIP_SRC" || fail "no sources in $RECIP_SRC"
test -f "$RECIP_LIB" || fail "no library $RECIP_LIB"
test -f "$root/tools/recip_equiv.lec" || fail "no bounds file tools/recip_equiv.lec"
taskset -c "$RECIP_CPUS" true 2>/dev/null || fail "cannot pin to cores $RECIP_CPUS"
for file in fsc_lane.v fsc_lane_reciprocal.v fsc_lane_soft_light.v; do
  test -f "$RECIP_SRC/$file" || fail "no RTL file $RECIP_SRC/$file"
done

# Work in the real folder, with the inputs one folder below
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, and build/ is a link.
mkdir -p "$run_dir" || fail "cannot make $run_dir"
run_dir=$(cd "$run_dir" && pwd -P)
cd "$run_dir" || exit 1
rm -rf in eqcheck.work.* ./*.log ./*.json ./*.out ./*.status job_*.yaml
mkdir -p in/original in/mutated

# Copy the lane as written
for file in fsc_lane.v fsc_lane_reciprocal.v fsc_lane_soft_light.v; do
  cp "$RECIP_SRC/$file" in/original/
  cp "$RECIP_SRC/$file" in/mutated/
done

# Generate the mutated clip table from the table as written
# Only the clip instance gets the changed table, because the other five
# instances of the same module read every entry.
position=$(( RECIP_ENTRY * 16 + RECIP_BIT ))
table_line='localparam \[4095:0\] TABLE = reciprocal_table(0);'
clip_line='fsc_lane_reciprocal u_clip_recip ('
[ "$(grep -c "$table_line" in/original/fsc_lane_reciprocal.v)" = 1 ] || fail "the table line is not found once in fsc_lane_reciprocal.v"
[ "$(grep -c '^module fsc_lane_reciprocal ' in/original/fsc_lane_reciprocal.v)" = 1 ] || fail "the module line is not found once in fsc_lane_reciprocal.v"
[ "$(grep -c "$clip_line" in/original/fsc_lane.v)" = 1 ] || fail "the clip instance is not found once in fsc_lane.v"
sed -e 's/^module fsc_lane_reciprocal /module fsc_lane_clip_reciprocal /' \
    -e "s/$table_line/localparam [4095:0] TABLE = reciprocal_table(0) ^ (4096'd1 << $position);/" \
    in/original/fsc_lane_reciprocal.v > in/mutated/fsc_lane_clip_reciprocal.v
sed -i "s/$clip_line/fsc_lane_clip_reciprocal u_clip_recip (/" in/mutated/fsc_lane.v
step "generated the clip table with bit $position (entry $RECIP_ENTRY, bit $RECIP_BIT) inverted:"
diff in/original/fsc_lane_reciprocal.v in/mutated/fsc_lane_clip_reciprocal.v | grep '^[<>]' | sed 's/^/  /'
diff in/original/fsc_lane.v in/mutated/fsc_lane.v | grep '^[<>]' | sed 's/^/  /'
[ "$(diff in/original/fsc_lane.v in/mutated/fsc_lane.v | grep -c '^>')" = 1 ] || fail "the mutated lane differs in more than the clip instance"
original="in/original/fsc_lane.v in/original/fsc_lane_reciprocal.v in/original/fsc_lane_soft_light.v"
mutated="in/mutated/fsc_lane.v in/mutated/fsc_lane_reciprocal.v in/mutated/fsc_lane_clip_reciprocal.v in/mutated/fsc_lane_soft_light.v"

# Write both references
step "writing the references of the original and the mutated RTL"
gatesyn ref --top fsc_lane --lib "$RECIP_LIB" -o in/original.v --findings in/original.findings $original \
  > original_ref.log 2>&1 || { tail -5 original_ref.log; fail "the original reference could not be written"; }
gatesyn ref --top fsc_lane --lib "$RECIP_LIB" -o in/mutated.v --findings in/mutated.findings $mutated \
  > mutated_ref.log 2>&1 || { tail -5 mutated_ref.log; fail "the mutated reference could not be written"; }
echo "  reference findings:$(cut -d' ' -f1 in/original.findings | sort | uniq -c | tr -s ' ' | tr '\n' ',' | sed 's/,$//')"

# Synthesize both lanes alike
# The mutated lane takes the operator choices of the original one, and both
# keep every register, so the two netlists differ only around the clip table.
step "synthesizing the original lane on cores $RECIP_CPUS"
taskset -c "$RECIP_CPUS" gatesyn --top fsc_lane --lib "$RECIP_LIB" --threads "$RECIP_THREADS" --same-polarity --registers keep \
  --stages in/stages_original --choices in/original.choices -o in/original_netlist.v $original > original_synth.log 2>&1 \
  || { tail -5 original_synth.log; fail "the original lane could not be synthesized"; }
grep 'FLOW-040' original_synth.log | sed 's/^.*\] /  /'

step "synthesizing the mutated lane on cores $RECIP_CPUS"
taskset -c "$RECIP_CPUS" gatesyn --top fsc_lane --lib "$RECIP_LIB" --threads "$RECIP_THREADS" --same-polarity --registers keep \
  --stages in/stages_mutated --like in/original.choices -o in/mutated_netlist.v $mutated > mutated_synth.log 2>&1 \
  || { tail -5 mutated_synth.log; fail "the mutated lane could not be synthesized"; }
grep 'FLOW-040\|FLOW-063' mutated_synth.log | sed 's/^.*\] /  /'

# Run one job: name, golden files, candidate, coarse cells, hints
prove() {
  sed -e "s|@NAME@|$1|g" -e "s|@GOLDEN@|$2|" -e "s|@CANDIDATE@|$3|" -e "s|@COARSE@|$4|" -e "s|@HINTS@|$5|" \
    -e "s|@LIBERTY@|'$RECIP_LIB'|" -e "s|@THREADS@|$RECIP_THREADS|" -e "s|@BUDGET@|$RECIP_BUDGET|" \
    "$root/tools/recip_equiv.yaml" > "job_$1.yaml"
  start=$(date +%s)
  { taskset -c "$RECIP_CPUS" eqcheck --config "job_$1.yaml"; echo $? > "$1.status"; } 2>&1 | tee "$1.out" \
    | grep --line-buffered 'Verdict' | sed 's/^\(\[[^]]*\] \)*/  /' | cut -c1-300
  status=$(cat "$1.status")
  verdict=$(grep -o 'Verdict: [A-Z-]*' "$1.out" | tail -1)
  echo "  $1: exit $status, ${verdict:-no verdict}, $(( $(date +%s) - start )) s"
}

# Prove each netlist against its own RTL
step "proving the original netlist against the original RTL, at most $RECIP_BUDGET s"
prove original "'in/original.v', 'in/original.v.boxes'" "'in/original_netlist.v', 'in/original.v.boxes'" true "'in/stages_original'"
[ "$status" = 0 ] || fail "the original netlist is not shown equal to the original RTL: exit $status, ${verdict:-no verdict}; see $run_dir/original.out"

step "proving the mutated netlist against the mutated RTL, at most $RECIP_BUDGET s"
prove mutated "'in/mutated.v', 'in/mutated.v.boxes'" "'in/mutated_netlist.v', 'in/mutated.v.boxes'" true "'in/stages_mutated'"
[ "$status" = 0 ] || fail "the mutated netlist is not shown equal to the mutated RTL: exit $status, ${verdict:-no verdict}; see $run_dir/mutated.out"

# Compare the two netlists under the divisor bounds
# The bounds are stated on the original netlist and proved by the tool itself,
# since it takes nothing in a hint file on trust.
cp "$root/tools/recip_equiv.lec" in/bounds.lec
step "proving the mutated netlist against the original netlist, at most $RECIP_BUDGET s"
prove netlists "'in/original_netlist.v'" "'in/mutated_netlist.v'" false "'in/bounds.lec'"
hints=$(python3 -c "import json; print(json.load(open('netlists.json')).get('hints', ''))" 2>/dev/null)
case "$hints" in
  "not taken"*) fail "the bounds were refused: $hints" ;;
esac

if [ "$expect" = 0 ]; then
  [ "$status" = 0 ] || fail "the lane with entry $RECIP_ENTRY bit $RECIP_BIT inverted is not shown equal to the lane: exit $status, ${verdict:-no verdict}; see $run_dir/netlists.out"
  echo "RECIP EQUIV PASS: entry $RECIP_ENTRY bit $RECIP_BIT of the clip table leaves every output of fsc_lane as it is, in $(( $(date +%s) - begin )) s"
else
  [ "$status" = "$expect" ] || fail "the observable change ended with exit $status, not $expect: ${verdict:-no verdict}"
  grep 'Found difference\|diagnosis: points' netlists.out | head -2 | sed 's/^\(\[[^]]*\] \)*/  /'
  echo "RECIP EQUIV CASE PASS: the check found entry $RECIP_ENTRY bit $RECIP_BIT of the clip table different from the lane, in $(( $(date +%s) - begin )) s"
fi
