#!/usr/bin/env bash
# Every run of the extra bench, then the planted faults that must fail, with one line each and a summary
set -u

usage="usage: tests/power/run.sh [--rtl DIR] [--reference DIR] [--out DIR] [--only RUN] [--no-bad] [--verilator]"
rtl=build/final_power/rtl
reference=build/final_gain/rtl
out=build/power_bench
only=""
bad=1
verilator=0
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --only) only=$2; shift 2 ;;
        --no-bad) bad=0; shift ;;
        --verilator) verilator=1; shift ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

cd "$(dirname "$0")/../.." || exit 2
root=$(pwd)
here=$root/tests/power

# Simulator command line and SRAM models, as the build's make include gives them
sim=$(make --no-print-directory -s -f tools/tools.mk -f tests/power/bench.mk power-sim-command) || exit 2
models=$(make --no-print-directory -s -f tools/tools.mk -f tests/power/bench.mk power-sram-models) || exit 2
for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
        RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    [ -f "$models/$model.v" ] || { echo "power bench: FAIL: SRAM model $models/$model.v missing"; exit 2; }
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
python3 "$here/rtl_copy.py" --rtl "$reference" --out "$out/release12" --suffix _r12 > "$out/copy.log" || exit 2
python3 "$here/rtl_copy.py" --rtl "$rtl" --out "$out/release20" >> "$out/copy.log" || exit 2

# File list of one build: the release under test, release 1.2 renamed, the common models, the bench. The gate
# table names release 2.0's gates, so a build with release 1.2 as the release under test leaves it out.
write_list() {
    {
        [ "${3:-}" = r12 ] && echo "+define+POWER_NO_GATE_TABLE"
        cat "$1/files.f" "$out/release12/files.f"
        for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
            echo "$models/$model.v"
        done
        echo "$root/tb/cells/sg13g2_slgcp_1.v"
        echo "+incdir+$here"
        echo "$here/power_intent.sv"
        echo "$here/power_tb.sv"
    } > "$2/files.f"
}

# One simulation in its own folder; the verdict is the exit code and the bench's last word
simulate() {
    local folder=$1
    shift
    ( cd "$folder" && /usr/bin/time -f '%e' -o time.txt $sim "$@" > sim.log 2>&1 )
    local code=$?
    if [ $code -eq 0 ] && grep -q '^POWER BENCH PASS' "$folder/sim.log"; then
        return 0
    fi
    return 1
}

runs=(
    "log_read +test=log_read"
    "hist_clear +test=hist_clear"
    "clip_count +test=clip_count"
    "clip_small +test=clip_small"
    "meter_late +test=meter_late"
    "ring_gap +test=ring_gap"
    "reset_write +test=reset_write"
    "pulse_load +test=pulse_load"
    "log_traffic +test=log_traffic"
    "workload +test=workload"
    "test_mode +test=test_mode"
    "ring_reset +test=ring_reset"
    "ring_reset_slow +test=ring_reset +period_ns=90 +lockstep_only"
    "bridge_address +test=bridge_address"
    "bridge_address_slow +test=bridge_address +period_ns=45 +lockstep_only"
    "saturation +test=saturation"
)

failed=0
count=0
for entry in "${runs[@]}"; do
    read -r name plusargs <<< "$entry"
    [ -n "$only" ] && [ "$only" != "$name" ] && continue
    folder=$out/runs/$name
    rm -rf "$folder" && mkdir -p "$folder"
    write_list "$out/release20" "$folder"
    count=$((count + 1))
    if simulate "$folder" $plusargs; then
        cycles=$(grep -o '[0-9]* core cycles$' "$folder/sim.log" | tail -1)
        echo "pass $name ($(tail -1 "$folder/time.txt") s, $cycles)"
    else
        echo "FAIL $name (see $folder/sim.log)"
        failed=$((failed + 1))
    fi
done

# Planted faults: each must fail, and through the check that it is planted for, where a gated group names its
# row (a dot stands for a space). The first six go into the release under test, the others into release 1.2's
# RTL, to show that the directed runs see what they aim at.
bad_runs=(
    "bad_sram_enable delay_read_enable test power.intent: +test=log_read"
    "bad_gate_enable request_gate_enable test gated.group:.u_regs.u_request_gate. +test=log_read"
    "bad_log_word_gate log_word_gate_enable test gated.group:.u_regs.u_log_word_gate. +test=log_read"
    "bad_output output_load_early test lockstep: +test=log_read"
    "bad_read_in_write read_in_write test power.intent:.u_log.reads +test=log_read"
    "bad_test_enable square_test_enable test gated.group:.power_tb.dut.u_meter.u_square_gate.u_gate_instance.test.enable +test=log_read"
    "bad_log_read log_read_gated r12 specification: +test=log_read"
    "bad_clear_pass no_clear_pass r12 specification: +test=hist_clear"
    "bad_clip_count stale_clip_count r12 specification: +test=clip_count"
    "bad_clip_small clip_shift_bit4 r12 lockstep: +test=clip_small"
    "bad_meter_late lower_valid_at_reset r12 specification: +test=meter_late"
    "bad_ring_header late_ring_header r12 specification: +test=ring_gap"
    "bad_reset_abort no_reset_abort r12 specification: +test=reset_write"
    "bad_saturation saturation_short r12 specification: +test=saturation"
    "bad_payload payload_every_cycle r12 lockstep: +test=test_mode"
    "bad_payload_slow payload_every_cycle r12 lockstep: +test=bridge_address +period_ns=45 +lockstep_only"
    "bad_request request_every_cycle r12 lockstep: +test=test_mode"
    "bad_ring_reset ring_reset_alone r12 lockstep: +test=ring_reset +period_ns=90 +lockstep_only"
)
unseen=0
bad_count=0
if [ $bad -eq 1 ] && [ -z "$only" ]; then
    for entry in "${bad_runs[@]}"; do
        read -r name fault base message plusargs <<< "$entry"
        label=${message%%:*}
        label=${label//./ }
        row=${message#*:}
        row=${row#.}
        row=${row%.}
        [ -n "$row" ] && label="$label $row"
        folder=$out/bad/$name
        rm -rf "$folder" && mkdir -p "$folder"
        bad_count=$((bad_count + 1))
        source_rtl=$out/release20
        [ "$base" = r12 ] && source_rtl=$reference
        if ! python3 "$here/rtl_copy.py" --rtl "$source_rtl" --out "$folder/rtl" --plant "$fault" \
                > "$folder/copy.log" 2>&1; then
            echo "FAIL $name: the fault could not be planted (see $folder/copy.log)"
            unseen=$((unseen + 1))
            continue
        fi
        write_list "$folder/rtl" "$folder" "$base"
        if simulate "$folder" $plusargs; then
            echo "FAIL $name: not seen failing with $fault planted (see $folder/sim.log)"
            unseen=$((unseen + 1))
        elif grep -q "^ERROR.*$message" "$folder/sim.log" && grep -q '^POWER BENCH FAIL' "$folder/sim.log"; then
            where="the release under test"
            [ "$base" = r12 ] && where="release 1.2"
            lines=$(grep -c "^ERROR.*$message" "$folder/sim.log")
            echo "seen failing $name ($fault in $where, ${plusargs//+/}: $lines error lines from $label," \
                "$(tail -1 "$folder/time.txt") s)"
        else
            echo "FAIL $name: failed, but not through $label (see $folder/sim.log)"
            unseen=$((unseen + 1))
        fi
    done
fi

# The same runs in Verilator, two-state, so an X there reads as 0 or 1. Its C++ build takes a few minutes.
verilator_failed=0
if [ $verilator -eq 1 ]; then
    folder=$out/verilator
    rm -rf "$folder" && mkdir -p "$folder"
    write_list "$out/release20" "$folder"
    if ( cd "$folder" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module power_tb \
            -f files.f > build.log 2>&1 ); then
        for entry in "${runs[@]}"; do
            read -r name plusargs <<< "$entry"
            [ -n "$only" ] && [ "$only" != "$name" ] && continue
            if ( cd "$folder" && obj_dir/Vpower_tb $plusargs > "$name.log" 2>&1 ) \
                    && grep -q '^POWER BENCH PASS' "$folder/$name.log"; then
                echo "pass $name in Verilator"
            else
                echo "FAIL $name in Verilator (see $folder/$name.log)"
                verilator_failed=$((verilator_failed + 1))
            fi
        done
    else
        echo "FAIL Verilator build (see $folder/build.log)"
        verilator_failed=1
    fi
fi

echo "power bench: $count runs, $failed failed; $bad_count planted faults, $((bad_count - unseen)) seen failing"
[ $verilator -eq 1 ] && echo "power bench: $verilator_failed failures in Verilator"
[ $failed -eq 0 ] && [ $unseen -eq 0 ] && [ $verilator_failed -eq 0 ]
