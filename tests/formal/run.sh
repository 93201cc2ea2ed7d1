#!/bin/bash
# Usage: tests/formal/run.sh [--all] NEW_RTL REF_RTL [OUT_DIR]
set -u -o pipefail

all=0
if [ "${1:-}" = --all ]; then
    all=1
    shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 [--all] NEW_RTL REF_RTL [OUT_DIR]" >&2
    exit 2
fi
here=$(dirname "$(readlink -f "$0")")
new_rtl=$(readlink -f "$1")
ref_rtl=$(readlink -f "$2")
out=${3:-build/formal}
mkdir -p "$out" && out=$(readlink -f "$out")
jobs=${FORMAL_JOBS:-4}
limit=${FORMAL_LIMIT:-300}
cell_model=$(readlink -f "$here/../../tb/cells/sg13g2_slgcp_1.v")

# Outcome that each module must reach. A module not listed here must be proved. A bound is accepted only
# as an entry such as accepted[polar_clipper]="bounded 400", with its reason.
declare -A accepted=()

# cfr keeps these in its own logic, and the kit's cells stay black boxes
glue_modules="clock_gate reset_sync"
macros="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

for tool in yosys yosys-abc python3; do
    command -v $tool > /dev/null || { echo "$tool is not installed" >&2; exit 2; }
done

file_list() {
    [ -f "$1/files.f" ] || { echo "no files.f in $1" >&2; return 1; }
    sed -e 's|//.*||' -e 's|#.*||' "$1/files.f" | xargs -n1 basename
}
ref_files=$(file_list "$ref_rtl") || exit 2
new_files=$(file_list "$new_rtl") || exit 2
for file in $ref_files; do [ -f "$ref_rtl/$file" ] || { echo "missing $ref_rtl/$file" >&2; exit 2; }; done
for file in $new_files; do [ -f "$new_rtl/$file" ] || { echo "missing $new_rtl/$file" >&2; exit 2; }; done
modules_in() {
    (cd "$1" && sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z_0-9]*\).*/\1/p' $2)
}

# New copy with each module and package renamed, so that both copies elaborate side by side
rm -rf "$out/gate_rtl" && mkdir -p "$out/gate_rtl"
names=$(cd "$new_rtl" && sed -n 's/^\s*\(module\|package\)\s\+\([A-Za-z_][A-Za-z_0-9]*\).*/\2/p' $new_files | sort -u)
renames=$(for name in $names; do printf -- '-e s/\\b%s\\b/%s_new/g ' "$name" "$name"; done)
for file in $new_files; do
    sed $renames "$new_rtl/$file" > "$out/gate_rtl/$file"
done
ref_sources=$(for file in $ref_files; do printf '%s ' "$ref_rtl/$file"; done)
gate_sources=$(for file in $new_files; do printf '%s ' "$out/gate_rtl/$file"; done)
common_sources="$here/macros.sv $cell_model"

# Instances of cfr, which become the modules checked on their own
rm -rf "$out/cuts" && mkdir -p "$out/cuts"
boxes=$(for name in $(modules_in "$ref_rtl" "$ref_files") $macros; do
    case " cfr $glue_modules " in *" $name "*) continue ;; esac
    printf -- '--blackboxed-module %s ' "$name"
done)
cat > "$out/cuts/ref.ys" <<EOF
read_slang --top cfr $boxes $ref_sources $common_sources
write_json $out/cuts/ref.json
EOF
yosys -q -l "$out/cuts/ref.log" -s "$out/cuts/ref.ys" > /dev/null 2>&1 \
    || { echo "the reference RTL does not elaborate, see $out/cuts/ref.log" >&2; exit 2; }
python3 "$here/harness.py" cuts "$out/cuts/ref.json" > "$out/cuts/ref.txt" || exit 2
cut_modules=$(awk '{print $2}' "$out/cuts/ref.txt" | sort -u | tr '\n' ' ')
gate_boxes=$(for name in $cut_modules $macros; do
    printf -- '--blackboxed-module %s ' "$name"
    case " $macros " in *" $name "*) ;; *) printf -- '--blackboxed-module %s_new ' "$name" ;; esac
done)
cat > "$out/cuts/gate.ys" <<EOF
read_slang --top cfr_new $gate_boxes $gate_sources $common_sources
write_json $out/cuts/gate.json
EOF
yosys -q -l "$out/cuts/gate.log" -s "$out/cuts/gate.ys" > /dev/null 2>&1 \
    || { echo "the new RTL does not elaborate, see $out/cuts/gate.log" >&2; exit 2; }
python3 "$here/harness.py" cuts --suffix _new "$out/cuts/gate.json" > "$out/cuts/gate.txt" || exit 2

# Files that define none of the checked modules are shared by all of them. A module with conditions on its
# ports is checked even when its source is the same, since its inputs may then differ outside the conditions.
conditioned=" $(python3 "$here/harness.py" conditioned) "
shared_same=1
[ "$(echo $ref_files | tr ' ' '\n' | sort)" = "$(echo $new_files | tr ' ' '\n' | sort)" ] || shared_same=0
for file in $ref_files; do
    defined=$(modules_in "$ref_rtl" "$file")
    case " $cut_modules cfr " in *" $defined "*) continue ;; esac
    cmp -s "$ref_rtl/$file" "$new_rtl/$file" 2> /dev/null || shared_same=0
done

check_module() {
    local module=$1
    local work=$out/$module
    local start=$SECONDS
    rm -rf "$work" && mkdir -p "$work"
    finish() {
        echo "$module: $1" > "$work/result"
        echo "$((SECONDS - start))" > "$work/seconds"
    }

    local ref_file new_file
    ref_file=$(cd "$ref_rtl" && grep -l -E "^\s*module\s+$module\b" $ref_files | head -1)
    new_file=$(cd "$new_rtl" && grep -l -E "^\s*module\s+$module\b" $new_files | head -1)
    if [ $all = 0 ] && [ $shared_same = 1 ] && [ "$ref_file" = "$new_file" ] \
        && [ "${conditioned/ $module /}" = "$conditioned" ] && cmp -s "$ref_rtl/$ref_file" "$new_rtl/$new_file"; then
        finish "proved (same source)"
        return
    fi

    # Both copies as cfr instantiates them, with the macros, and for cfr the checked modules, cut away
    local raw=""
    local module_boxes=""
    local name
    for name in $macros sg13g2_slgcp_1; do module_boxes="$module_boxes --blackboxed-module $name"; done
    if [ "$module" = cfr ]; then
        raw="--raw-resets"
        for name in $cut_modules; do
            module_boxes="$module_boxes --blackboxed-module $name --blackboxed-module ${name}_new"
        done
        if ! cmp -s "$out/cuts/ref.txt" "$out/cuts/gate.txt"; then
            finish "undecided (its instances or their parameters differ, see $out/cuts)"
            return
        fi
    fi
    local parameters
    parameters=$(awk -v m="$module" '$2 == m { for (i = 3; i <= NF; i++) printf "-G %s ", $i; exit }' \
        "$out/cuts/ref.txt")
    cat > "$work/cut.ys" <<EOF
read_slang --top $module --top ${module}_new $parameters $module_boxes $ref_sources $gate_sources $common_sources
proc -norom
write_json $work/instances.json
expose -evert -sep __ $module/t:* $module/t:\$* $module/t:sg13g2_slgcp_1 %u %d ${module}_new/t:* ${module}_new/t:\$* ${module}_new/t:sg13g2_slgcp_1 %u %d
rename $module gold
rename ${module}_new gate
delete =A:blackbox
write_json $work/cut.json
write_rtlil $work/cut.il
EOF
    if ! yosys -q -l "$work/cut.log" -s "$work/cut.ys" > /dev/null 2>&1; then
        finish "undecided (the copies do not elaborate, see $work/cut.log)"
        return
    fi
    if ! python3 "$here/harness.py" cuts --top "$module" "$work/instances.json" > "$work/instances.txt"; then
        finish "undecided (no list of its instances)"
        return
    fi
    python3 "$here/harness.py" miter $raw --cuts "$work/instances.txt" --out "$work/harness.sv" "$work/cut.json" "$module" \
        > "$work/harness.log" 2>&1
    case $? in
        0) ;;
        3) finish "undecided ($(cat "$work/harness.log"))"; return ;;
        *) finish "undecided (no harness, see $work/harness.log)"; return ;;
    esac
    local mode clock=""
    mode=$(tail -1 "$work/harness.log")
    [ "$mode" = cycles ] && clock=$(sed -n 's/.*(\* anyseq \*) wire \(clk\|ring_clk\);/\1/p' "$work/harness.sv")

    # The clock gates become enables of their registers. With one clock every register then takes the
    # global clock, one step per cycle. With two, each clock edge takes a step of its own.
    local clocking
    if [ "$mode" = cycles ]; then
        clocking="async2sync
formalff -clk2ff -ff2anyinit"
    else
        clocking="clk2fflogic
formalff -setundef -clk2ff -ff2anyinit -hierarchy"
    fi
    # The cell model's latch takes an undefined value while it is closed, which would reach the enable. It
    # never passes it, so that value is dropped in the cell alone.
    cat > "$work/gates.ys" <<EOF
read_rtlil $work/cut.il
read_slang --top reset_sync $ref_rtl/reset_sync.sv
read_verilog -formal -sv $cell_model
read_verilog -formal -sv $work/harness.sv
hierarchy -top harness
proc -norom
opt_expr -mux_undef sg13g2_slgcp_1
flatten
opt_clean
formalff -declockgate
opt_clean
write_json $work/gates.json
write_rtlil $work/gates.il
EOF
    if ! yosys -q -l "$work/gates.log" -s "$work/gates.ys" > /dev/null 2>&1; then
        finish "undecided (the miter does not build, see $work/gates.log)"
        return
    fi
    local problems
    if ! problems=$(python3 "$here/harness.py" clocks ${clock:+--clock $clock} "$work/gates.json"); then
        finish "undecided (clock gates left: $problems)"
        return
    fi

    # Two AIGER models: the miter itself for bounds and traces, and for the proof a copy with the multipliers
    # and dividers of both copies paired and with the registers' agreement flags added as further assertions
    if ! python3 "$here/harness.py" pair "$work/gates.json" --out "$work/paired.json" > "$work/pair.log" 2>&1 \
        || ! python3 "$here/harness.py" hints "$work/paired.json" --out "$work/hinted.json" > "$work/hints.log" 2>&1; then
        finish "undecided (no proof model, see $work/pair.log and $work/hints.log)"
        return
    fi
    local model source
    for model in miter proof; do
        source="read_rtlil $work/gates.il"
        [ $model = proof ] && source="read_json $work/hinted.json"
        cat > "$work/$model.ys" <<EOF
$source
setundef -undriven -anyseq
setundef -init -zero
setundef -anyseq
$clocking
chformal -cover -remove
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
setundef -anyseq
write_rtlil $work/$model.il
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map $work/$model.aim -ywmap $work/$model.ywmap $work/$model.aig
EOF
        if ! yosys -q -l "$work/$model.log" -s "$work/$model.ys" > /dev/null 2>&1; then
            finish "undecided (the $model model does not build, see $work/$model.log)"
            return
        fi
    done

    # Register correspondence, then property-directed reachability on every assertion apart. An agreement
    # flag that fails is taken out and the search starts again. A proof needs every assertion proved in one run.
    local round zero="" left outputs output name frame real=""
    for round in 1 2 3 4 5 6 7 8; do
        left=$((limit - (SECONDS - start)))
        [ $left -gt 5 ] || break
        (cd "$work" && timeout $((left + 5)) yosys-abc -c \
            "read_aiger proof.aig; strash; $zero scorr -C 5000; print_stats; pdr -a -v -T $left") \
            > "$work/proof_$round.log" 2>&1
        outputs=$(sed -n 's/^Output *\([0-9]*\) was asserted in frame.*/\1/p' "$work/proof_$round.log")
        for output in $outputs; do
            name=$(python3 "$here/harness.py" assertion "$work/proof.ywmap" "$output")
            case $name in
                hint_*) zero="$zero zeropo -N $output;" ;;
                *) real="${real:-$name}" ;;
            esac
        done
        [ -n "$real" ] && break
        [ -n "$outputs" ] && continue
        if grep -q "Disproved = 0. *Undecided = 0" "$work/proof_$round.log"; then
            finish "proved"
            return
        fi
        break
    done
    if [ -n "$real" ]; then
        finish_failure "$real"
        return
    fi

    # Undecided, so a bounded check from reset in the time that remains
    left=$((limit - (SECONDS - start)))
    [ $left -gt 30 ] || left=30
    (cd "$work" && timeout $((left + 10)) yosys-abc -c "read_aiger miter.aig; strash; bmc3 -v -T $left") \
        > "$work/bmc.log" 2>&1
    if grep -q "was asserted in frame" "$work/bmc.log"; then
        finish_failure "the bounded check"
        return
    fi
    frame=$(sed -n 's/.*No output asserted in *\([0-9]*\) frames.*/\1/p' "$work/bmc.log" | tail -1)
    if [ -z "$frame" ]; then
        finish "undecided (no proof and no bound, see $work)"
        return
    fi
    if [ "$mode" = cycles ]; then
        finish "bounded $frame (cycles from reset, no proof)"
    else
        finish "bounded $((frame / 2)) (core cycles at least, $frame steps from reset, no proof)"
    fi
}

# A difference is replayed on the miter itself, which names the output and the step and writes a trace. One
# that the paired arithmetic made up does not replay.
finish_failure() {
    local budget=$((limit - (SECONDS - start)))
    [ $budget -gt 120 ] || budget=120
    (cd "$work" && timeout $((budget + 10)) yosys-abc -c \
        "read_aiger miter.aig; strash; bmc3 -T $budget; write_cex -a trace.aiw") > "$work/trace.log" 2>&1
    local output frame check
    output=$(sed -n 's/.*Output *\([0-9]*\) of miter .* was asserted in frame *\([0-9]*\).*/\1/p' "$work/trace.log" | head -1)
    frame=$(sed -n 's/.*Output *\([0-9]*\) of miter .* was asserted in frame *\([0-9]*\).*/\2/p' "$work/trace.log" | head -1)
    if [ -z "$output" ]; then
        local depth
        depth=$(sed -n 's/.*No output asserted in *\([0-9]*\) frames.*/\1/p' "$work/trace.log" | tail -1)
        finish "undecided (the proof model fails $1, the miter itself shows no difference in ${depth:-0} steps)"
        return
    fi
    check=$(python3 "$here/harness.py" assertion "$work/miter.ywmap" "$output")
    yosys-witness aiw2yw "$work/trace.aiw" "$work/miter.ywmap" "$work/trace.yw" > /dev/null 2>&1 \
        && yosys -q -l "$work/trace_vcd.log" -p "read_rtlil $work/miter.il; chformal -remove; sim -r $work/trace.yw -vcd $work/trace.vcd" \
        > /dev/null 2>&1
    case $check in
        equal_*) check="${check#equal_} differs" ;;
        reset_*) check="${check#reset_} leaves its reset value while the reset is held" ;;
        low_*) check="${check#low_} is not held low" ;;
    esac
    if [ "$mode" = cycles ]; then
        finish "FAILED ($check in cycle $frame from reset, trace in $work)"
    else
        finish "FAILED ($check in step $frame from reset, trace in $work)"
    fi
}

modules=${FORMAL_MODULES:-$cut_modules cfr}
running=0
for module in $modules; do
    check_module "$module" &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

status=0
for module in $modules; do
    result=$(cat "$out/$module/result" 2> /dev/null || echo "$module: undecided (no result)")
    seconds=$(cat "$out/$module/seconds" 2> /dev/null || echo "?")
    echo "$result, $seconds s"
    outcome=${result#*: }
    case $outcome in
        proved*) ;;
        bounded*)
            depth=${outcome#bounded }
            depth=${depth%% *}
            required=${accepted[$module]:-proved}
            if [ "${required%% *}" != bounded ] || [ "$depth" -lt "${required#bounded }" ]; then
                status=1
            fi ;;
        *) status=1 ;;
    esac
done
exit $status
