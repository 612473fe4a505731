#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/survivors
build=${SURVIVORS_BUILD:-/var/cache/fallow-fac/survivors}
budget=${SURVIVORS_BUDGET_S:-1800}
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 python3 patch; do
    command -v $tool > /dev/null || { echo "run.sh: $tool not found"; exit 2; }
done
[ -f "$liberty" ] || { echo "run.sh: no Liberty at $liberty"; exit 2; }
jobs="12 92 92-canceller-sweep 107 107-trace bad-canceller bad-equalizer bad-equalizer-prove bad-equalizer-step"
[ $# -gt 0 ] || { echo "usage: run.sh JOB..., jobs: $jobs"; exit 2; }

# JOB TABLE

describe() {
    settings=()
    cut=""
    depth=12
    settle=6
    case $1 in
        12)                  unit=fac_canceller; patch=survivor_12.patch; mode=bmc; depth=700 ;;
        92)                  unit=fac_equalizer; patch=survivor_92.patch; mode=bmc ;;
        92-canceller-sweep)  unit=fac_equalizer; patch=survivor_92.patch; mode=prove; settings=(CANCELLER_SWEEP=1) ;;
        107)                 unit=fac_equalizer; patch=survivor_107.patch; mode=bmc; depth=100000 ;;
        107-trace)           unit=fac_equalizer; patch=survivor_107.patch; mode=trace; stimulus=stimulus_107.py ;;
        bad-canceller)       unit=fac_canceller; patch=bad_canceller.patch; mode=bmc; depth=700 ;;
        bad-equalizer)       unit=fac_equalizer; patch=bad_equalizer.patch; mode=bmc ;;
        bad-equalizer-prove) unit=fac_equalizer; patch=bad_equalizer.patch; mode=prove; settings=(CANCELLER_SWEEP=1) ;;
        bad-equalizer-step)  unit=fac_equalizer; patch=bad_equalizer.patch; mode=step; settings=(CANCELLER_SWEEP=1) ;;
        *) return 1 ;;
    esac

    case $unit in
        fac_canceller)
            top=canceller_miter
            cut=fac_lane
            support=(rtl/fac_clock_gate.v rtl/fac_sram_64x64.v rtl/fac_lane.v)
            inputs=(loaded rst_n smp_valid r_valid r_boundary rb_request rb_memory rb_word)
            outputs=(smp_pop slot_start slot_cycle slot_sample slot_boundary slot_offset sample_taken sweep sweep_addr
                     e_valid e_data e_boundary e_realign lane_update rb_done rb_data 'cut_input_*') ;;
        fac_equalizer)
            top=equalizer_miter
            support=(rtl/fac_clock_gate.v rtl/fac_sram_512x64.v)
            inputs=(loaded rst_n sweep sweep_addr car_valid car_side car_index car_first car_last rb_request rb_memory rb_word ring_release)
            outputs=(rb_done rb_data symbol_written symbol_dropped ring_valid ring_lower ring_upper ring_user ring_last) ;;
    esac
}

# PREPARATION

# The mutant is the unit's own file with the patch applied
prepare() {
    local folder=$1
    shift
    mkdir -p "$folder"
    patch -s -o "$folder/$unit.v" "$root/rtl/$unit.v" < "$here/$patch" || return 1
    (cd "$root" && yosys -q -l "$folder/prepare.log" -y "$here/prepare.py" -- \
        --unit "$unit" --original "rtl/$unit.v" --mutant "$folder/$unit.v" \
        --support "$here/sram_model.v" "${support[@]}" \
        --miter "$here/${top}.sv" --top "$top" --liberty "$liberty" "$@" \
        --output "$folder/miter.il") > "$folder/prepare.out" 2>&1 || return 1
    grep '^prepare.py' "$folder/prepare.out" | sed 's/^/    /'
}

# The first step where the copies' outputs differ, from a trace
first_difference() {
    python3 "$here/trace_table.py" "$1" --inputs "${inputs[@]}" --outputs "${outputs[@]}" > "$2"
    awk -F' [|] ' 'NR > 1 && $2 != "" { print $1; exit }' "$2" | cut -d' ' -f1
}

# A bounded check, with abc bmc3 unless an engine is named. Sets outcome to
# pass, fail, timeout or error.
bounded_check() {
    local folder=$1 steps=$2 engine=${3:-abc bmc3}
    cat > "$folder/miter.sby" <<EOF
[options]
mode bmc
depth $steps
timeout $budget
vcd_sim on

[engines]
$engine

[script]
read_rtlil miter.il
prep -top $top

[files]
miter.il
EOF
    (cd "$folder" && /usr/bin/time -f '%e s %M KB' -o time.txt sby -f miter.sby > sby.log 2>&1)
    grep -E '^ *[0-9]+ [+-] :|Checking assertions in step' "$folder/miter/engine_0/logfile.txt" 2>/dev/null \
        | tail -n 1 | sed 's/^ */    last frame: /'
    sed 's/^/    time and memory: /' "$folder/time.txt"
    case $(grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -n 1) in
        "DONE (PASS") outcome=pass ;;
        "DONE (FAIL") outcome=fail ;;
        "DONE (TIMEOUT") outcome=timeout ;;
        *) outcome=error ;;
    esac
}

# From any state in which the copies agree, with the reset released
induction_step() {
    prepare "$1" --set "${settings[@]}" RESET_CYCLES=0 SETTLE_CYCLES=1 --lemma --power-up all || return 1
    bounded_check "$1" 3 "smtbmc yices"
}

# RUNS

# A proof has two parts. The base runs from reset until the miter has settled
# and asks from then on that every register agrees in both copies. The step
# starts from any state in which they agree, with the reset released, and
# asks that they still agree one cycle later. Together they cover every cycle
# after one reset, though not a second reset.
status=0
for job in "$@"; do
    if ! describe "$job"; then
        echo "run.sh: no job named $job"
        status=2
        continue
    fi
    folder=$build/$job
    rm -rf "$folder"
    start=$(date +%s)
    echo "== $job: $unit, $patch, $mode ${settings[*]}"
    step=""
    verdict=error

    case $mode in
        trace)
            prepare "$folder" --power-up zero || { echo "$job: preparation failed"; status=2; continue; }
            python3 "$here/$stimulus" --folder "$folder" --top "$top" | sed 's/^/    /'
            trace=$folder/trace.vcd
            step=$(first_difference "$trace" "$folder/trace.txt")
            verdict=$([ -n "$step" ] && echo difference || echo "no difference in the stimulus") ;;

        bmc)
            options=(--set "${settings[@]}")
            [ -n "$cut" ] && options+=(--cut "$cut")
            prepare "$folder" "${options[@]}" || { echo "$job: preparation failed"; status=2; continue; }
            bounded_check "$folder" "$depth"
            case $outcome in
                pass) verdict="no difference up to step $depth" ;;
                fail) verdict=difference
                      trace=$folder/miter/engine_0/trace.vcd
                      step=$(first_difference "$trace" "$folder/trace.txt") ;;
                timeout) verdict="undecided: budget of $budget s spent" ;;
            esac

            # A trace of the cut miter counts once the whole unit repeats it
            if [ "$verdict" = difference ] && [ -n "$cut" ]; then
                echo "    difference at step $step with $cut cut; replaying on the whole unit"
                if prepare "$folder/whole" --set "${settings[@]}" --power-up zero; then
                    python3 "$here/replay.py" --witness "$folder/miter/engine_0/trace.yw" \
                        --folder "$folder/whole" --top "$top" | sed 's/^/    /'
                    whole=$(first_difference "$folder/whole/trace.vcd" "$folder/trace.txt")
                    [ "$whole" = "$step" ] || verdict="undecided: the whole unit differs at step ${whole:-none}"
                else
                    verdict=error
                fi
            fi ;;

        # The proof runs on yices. abc bmc3 gave no answer in 40 minutes on
        # the first frame of the lemma over the SRAM words.
        prove)
            echo "    base"
            prepare "$folder/base" --set "${settings[@]}" SETTLE_CYCLES=$settle --lemma \
                || { echo "$job: preparation failed"; status=2; continue; }
            bounded_check "$folder/base" $((settle + 2)) "smtbmc yices"
            case $outcome in
                fail) step=$(first_difference "$folder/base/miter/engine_0/trace.vcd" "$folder/trace.txt")
                      verdict=$([ -n "$step" ] && echo difference || echo "undecided: a register still differs after the base") ;;
                timeout) verdict="undecided: budget of $budget s spent in the base" ;;
                pass)
                    echo "    step"
                    induction_step "$folder/step" || { echo "$job: preparation failed"; status=2; continue; }
                    case $outcome in
                        pass) verdict="proved equal" ;;
                        fail) verdict="undecided: a step from agreeing registers breaks them" ;;
                        timeout) verdict="undecided: budget of $budget s spent in the step" ;;
                    esac ;;
            esac ;;

        # The step alone, to show that it fails on a bad mutant
        step)
            induction_step "$folder" || { echo "$job: preparation failed"; status=2; continue; }
            case $outcome in
                pass) verdict="a step from agreeing registers keeps them" ;;
                fail) verdict="broken step"
                      grep -o 'failed assertion [^ ]*' "$folder/sby.log" | sort -u | head -n 3 | sed 's/^/    /' ;;
                timeout) verdict="undecided: budget of $budget s spent in the step" ;;
            esac ;;
    esac

    echo "$job: $verdict${step:+ at step $step} ($(( $(date +%s) - start )) s)"
    case $verdict in
        difference)
            sed -n '1p' "$folder/trace.txt" | sed 's/^/    /'
            awk -F' [|] ' -v step="$step" '$1 ~ "^" step " " { print "    " $0; exit }' "$folder/trace.txt"
            [ $status -eq 0 ] && status=1 ;;
        "proved equal") ;;
        "broken step") [ $status -eq 0 ] && status=1 ;;
        *) status=2 ;;
    esac
done
exit $status
