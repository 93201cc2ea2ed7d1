#!/bin/bash
# Usage: tools/mutant_equivalence.sh NAME OUT_DIR, with NAME one of core_request, square_valid, payload, state_sync
# or payload_free_clocks (the payload edit with both clocks free, which has to fail)
set -u -o pipefail

name=$1
mkdir -p "$2"
out=$(readlink -f "$2")
threads=4

case $name in
    core_request)        edit=core_request; miter=bridge_miter_free ;;
    payload)             edit=payload;      miter=bridge_miter_ratio ;;
    payload_free_clocks) edit=payload;      miter=bridge_miter_free ;;
    state_sync)          edit=state_sync;   miter=bridge_miter_ratio ;;
    square_valid)        edit=square_valid; miter=peak_miter ;;
    *) echo "unknown mutant $name" >&2; exit 2 ;;
esac

# Views as tools.mk takes them, the flow platform's copy before the kit's
kit_view() {
    local platform=$FLOW_HOME/platforms/ihp-sg13g2/$3/$2
    if [ -e "$platform" ]; then echo "$platform"; else echo "$PDK_ROOT/ihp-sg13g2/libs.ref/$1/$3/$2"; fi
}
slow_libs="$(kit_view sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib lib)
$(kit_view sg13g2_sram RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib lib)
$(kit_view sg13g2_sram RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib lib)"
tech_lef=$(kit_view sg13g2_stdcell sg13g2_tech.lef lef)
lib_flags=$(for lib in $slow_libs; do printf -- '--lib %s ' "$lib"; done)

# Mutated copy of the RTL
rm -rf "$out/mutant" && mkdir -p "$out/mutant"
cp -r rtl "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < "tools/mutants/$edit.diff" || { echo "$name: the edit does not apply" >&2; exit 2; }
sources=$(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | tr '\n' ' ')

# Equivalence checker, the original RTL against the mutated RTL synthesized, from matching resets. The
# bridge is compared on its own ports. The peak detector is compared inside cfr, because only there is
# its sample enable cleared by the same reset, and the blocks that it does not reach are black boxes.
if [ "$edit" = square_valid ]; then
    top=cfr
    boxes="pulse_allocator pulse_generator sram_1p_64x64 sram_2p_256x32 cancel_sum ccdf_histogram aclr_meter
           loop_controller cfr_regs obs_pipe ring_node ring_bridge"
    constants="scan_en: 0, test_mode: 0"
    scope=$sources
else
    top=ring_bridge
    boxes=""
    constants="test_mode: 0"
    scope="rtl/cfr_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_bridge.sv"
fi
box_flags=$(for module in $boxes; do printf -- '--blackbox %s ' "$module"; done)

eq=$out/eq
rm -rf "$eq" && mkdir -p "$eq/in"
gatesyn ref --top $top $lib_flags $box_flags --findings "$eq/in/ref.v.found" -o "$eq/in/ref.v" $scope \
    > "$eq/ref.log" 2>&1 || { tail -5 "$eq/ref.log"; exit 2; }
(cd "$out/mutant" && gatesyn --top $top $lib_flags --lef "$tech_lef" --period 7500 --same-polarity --registers keep \
    --threads $threads $box_flags --stages "$eq/in/stages" -o "$eq/in/mutant.v" $scope) \
    > "$eq/synth.log" 2>&1 || { tail -5 "$eq/synth.log"; exit 2; }
quoted_libs=$(for lib in $slow_libs; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|" -e "s|@SLOW_LIBS@|${quoted_libs%, }|" -e "s|@CONSTANTS@|$constants|" \
    tools/mutants/eqcheck_job.yaml > "$eq/job.yaml"
(cd "$eq" && eqcheck --config job.yaml > run.log 2>&1)
eq_status=$?
eq_verdict=$(grep -o 'Verdict: .*' "$eq/run.log" | tail -1)
echo "$name: equivalence checker exit $eq_status, ${eq_verdict:-no verdict}"

# Model check of both designs side by side from a start of zeros, every output compared in every step, with
# the asynchronous clears and both clocks kept as they are (clk2fflogic), then ABC's sequential prover.
# An x of the RTL reads 0 in both copies.
mc=$out/model_check
rm -rf "$mc" && mkdir -p "$mc"
for file in $(sed -n 's|^+++ b/||p' "tools/mutants/$edit.diff"); do
    module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$file" | head -1)
    renames="${renames:-} -e s/\\b$module\\b/${module}_mutant/g"
done
mutant_files=""
for file in $(sed -n 's|^+++ b/||p' "tools/mutants/$edit.diff"); do
    sed $renames "$out/mutant/$file" > "$mc/mutant_$(basename "$file")"
    mutant_files="$mutant_files $mc/mutant_$(basename "$file")"
done
case $miter in
    peak_miter) harness="tools/mutants/peak_side.sv tools/mutants/peak_miter.sv" ;;
    *)          harness="tools/mutants/bridge_side.sv tools/mutants/$miter.sv" ;;
esac
cat > "$mc/miter.ys" <<EOF
read_slang --top $miter $sources $mutant_files $harness
prep -top $miter
flatten
techmap
opt_clean
setundef -undriven -anyseq
setundef -init -zero
setundef -zero
memory_nordff
clk2fflogic
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -cover -remove
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit $mc/miter.aig
EOF
yosys -q -l "$mc/miter.log" -s "$mc/miter.ys" > /dev/null 2>&1 || { tail -5 "$mc/miter.log"; exit 2; }
timeout 1800 yosys-abc -c "read_aiger $mc/miter.aig; fold; strash; print_stats; dprove -v -T 1500" > "$mc/dprove.log" 2>&1
mc_verdict=$(grep -o 'Networks are [A-Za-z ]*' "$mc/dprove.log" | tail -1)
echo "$name: model check ($miter): ${mc_verdict:-no verdict}"

# The model check decides: 0 equivalent, 1 a difference, 2 no answer. An equivalence checker that could not
# run fails the script too; its verdicts 1 and 2 are only reported above.
[ $eq_status -le 2 ] || exit 2
case $mc_verdict in
    "Networks are equivalent") exit 0 ;;
    "Networks are NOT EQUIVALENT"*) exit 1 ;;
    *) exit 2 ;;
esac
