#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
number=${1:?usage: survivors.sh NUMBER|bad-canceller|bad-equalizer|original-canceller|original-equalizer [BUDGET_S]}
budget=${2:-900}
threads=${THREADS:-2}
memory=${MEMORY_GB:-6}
build=${SURVIVORS_BUILD:-/var/cache/fallow-fac/survivors}/eqcheck/$number
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The planted bad mutants show that the job reports a difference, and the
# unpatched units that it can pass at all
case $number in
    12|bad-canceller|original-canceller) unit=fac_canceller; parameters=(-G NUM_LANES=3)
        sources=(rtl/fac_clock_gate.v rtl/fac_sram_64x64.v rtl/fac_lane.v) ;;
    92|107|bad-equalizer|original-equalizer) unit=fac_equalizer; parameters=()
        sources=(rtl/fac_clock_gate.v rtl/fac_sram_512x64.v) ;;
    *) echo "survivors.sh: no survivor $number"; exit 4 ;;
esac
model=tests/survivors/sram_model.v
case $number in
    bad-*) patch_file=tests/survivors/${number/-/_}.patch ;;
    original-*) patch_file=/dev/null ;;
    *) patch_file=tests/survivors/survivor_$number.patch ;;
esac

cd "$root"
rm -rf "$build"
mkdir -p "$build/in"
build=$(realpath "$build")
if [ "$patch_file" = /dev/null ]; then
    cp "rtl/$unit.v" "$build/$unit.v"
else
    patch -s -o "$build/$unit.v" "rtl/$unit.v" < "$patch_file" || exit 4
fi

# GOLDEN AND CANDIDATE
gatesyn ref --top $unit "${parameters[@]}" --lib "$liberty" --threads $threads \
    --findings "$build/in/golden.findings" -o "$build/in/golden.v" \
    $model "${sources[@]}" "rtl/$unit.v" > "$build/golden.log" 2>&1 \
    || { tail -n 20 "$build/golden.log"; exit 4; }

# Out-of-range fill bits of the shifters become 0, since the checker refuses
# an x in the candidate. No shift reaches them.
chparam=""
[ ${#parameters[@]} -gt 0 ] && chparam="-chparam NUM_LANES 3"
yosys -q -l "$build/candidate.log" -p "read_liberty -lib $liberty; \
    read_verilog $model ${sources[*]} $build/$unit.v; hierarchy -check -top $unit $chparam; \
    proc; flatten; memory -nomap; memory_map; techmap; setundef -zero; opt_clean; \
    write_verilog -noattr -noexpr $build/in/candidate.v" > /dev/null || exit 4

# CHECK
sed -e "s|@TOP@|$unit|" -e "s|@LIBERTY@|$liberty|" -e "s|@RESET_CYCLES@|2|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" -e "s|@MEMORY@|$memory|" \
    tools/survivors.yaml > "$build/job.yaml"
cd "$build"
/usr/bin/time -f '%e s %M KB' -o time.txt eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -m 1 'Verdict:' run.log
sed 's/^/time and memory: /' time.txt
exit $status
