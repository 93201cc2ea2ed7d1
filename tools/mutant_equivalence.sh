#!/bin/bash
# Usage: tools/mutant_equivalence.sh NAME OUT_DIR, with NAME one of core_request, square_valid, payload, state_sync,
# state_sync_path, state_sync_core, state_sync_core_control, state_sync_core_request, state_sync_core_response,
# odd_tap and square_valid_final (both on the final revision's RTL), or one of the cases that have to fail:
# payload_free_clocks (the payload edit with both clocks free), odd_tap_free_start (the odd tap edit with starts
# that the allocator does not give) and state_sync_core_words (the core-state edit with the bridge's request words
# compared in every cycle)
set -u -o pipefail

name=$1
mkdir -p "$2"
out=$(readlink -f "$2")
threads=4

rtl_dir=rtl
case $name in
    core_request)        edit=core_request; miter=bridge_miter_free ;;
    payload)             edit=payload;      miter=bridge_miter_ratio ;;
    payload_free_clocks) edit=payload;      miter=bridge_miter_free ;;
    state_sync)          edit=state_sync;   miter=bridge_miter_ratio ;;
    state_sync_path)     edit=state_sync;   miter=register_path_miter ;;
    state_sync_core)     edit=state_sync;   miter=bridge_core_miter ;;
    state_sync_core_control) edit=state_sync; miter=bridge_core_miter ;;
    state_sync_core_request) edit=state_sync; miter=bridge_core_miter ;;
    state_sync_core_response) edit=state_sync; miter=bridge_core_miter ;;
    state_sync_core_words) edit=state_sync; miter=bridge_core_miter ;;
    square_valid)        edit=square_valid; miter=peak_miter ;;
    odd_tap)             edit=odd_tap;      miter=generator_miter; rtl_dir=build/final/rtl ;;
    odd_tap_free_start)  edit=odd_tap;      miter=generator_miter; rtl_dir=build/final/rtl ;;
    square_valid_final)  edit=square_valid_final; miter=peak_miter; rtl_dir=build/final/rtl ;;
    *) echo "unknown mutant $name" >&2; exit 2 ;;
esac

# The final revision's RTL is the base with its late change, built under build/
if [ "$rtl_dir" != rtl ]; then
    make --no-print-directory -s final-rtl > /dev/null || { echo "$name: make final-rtl failed" >&2; exit 2; }
fi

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
cp -r "$rtl_dir" "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < "tools/mutants/$edit.diff" || { echo "$name: the edit does not apply" >&2; exit 2; }
file_names=$(sed -e 's|//.*||' -e 's|#.*||' "$rtl_dir/files.f" | xargs -n1 basename)
sources=$(for file in $file_names; do printf '%s ' "$rtl_dir/$file"; done)

# Equivalence checker, the original RTL against the mutated RTL synthesized, from matching resets. The
# bridge is compared on its own ports. The peak detector is compared inside cfr, because only there is
# its sample enable cleared by the same reset, and the blocks that it does not reach are black boxes.
# The second generator is compared with the allocator, for the same reason. Modules with parameters stay in, because the checker cannot read a black box with parameters.
case $edit in
    square_valid)
        top=cfr
        boxes="pulse_allocator pulse_generator sram_1p_64x64 sram_2p_256x32 cancel_sum ccdf_histogram aclr_meter
               loop_controller cfr_regs obs_pipe ring_node ring_bridge"
        constants="scan_en: 0, test_mode: 0"
        scope_names=$file_names ;;
    square_valid_final)
        top=cfr
        boxes="pulse_allocator pulse_generator sram_1p_64x64 sram_2p_256x32 cancel_sum polar_clipper ccdf_histogram
               aclr_meter loop_controller cfr_regs obs_pipe ring_node ring_bridge"
        constants="scan_en: 0, test_mode: 0"
        scope_names=$file_names ;;
    odd_tap)
        top=cfr
        boxes="peak_detector sram_1p_64x64 sram_2p_256x32 cancel_sum polar_clipper ccdf_histogram aclr_meter
               loop_controller cfr_regs obs_pipe ring_node ring_bridge"
        constants="scan_en: 0, test_mode: 0"
        scope_names=$file_names ;;
    *)
        top=ring_bridge
        boxes=""
        constants="test_mode: 0"
        scope_names="cfr_pkg.sv sync_2ff.sv reset_sync.sv ring_bridge.sv" ;;
esac
box_flags=$(for module in $boxes; do printf -- '--blackbox %s ' "$module"; done)
scope=$(for file in $scope_names; do printf '%s ' "$rtl_dir/$file"; done)
mutant_scope=$(for file in $scope_names; do printf 'rtl/%s ' "$file"; done)

eq=$out/eq
rm -rf "$eq" && mkdir -p "$eq/in"
gatesyn ref --top $top $lib_flags $box_flags --findings "$eq/in/ref.v.found" -o "$eq/in/ref.v" $scope \
    > "$eq/ref.log" 2>&1 || { tail -5 "$eq/ref.log"; exit 2; }
(cd "$out/mutant" && gatesyn --top $top $lib_flags --lef "$tech_lef" --period 7500 --same-polarity --registers keep \
    --threads $threads $box_flags --stages "$eq/in/stages" -o "$eq/in/mutant.v" $mutant_scope) \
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
# An x of the RTL reads 0 in both copies. The clock gates take the project's model of the kit cell, and the
# clk2fflogic pass turns its latch into logic on the same steps as the registers. The generator's harness compares
# the inputs of the product and contribution registers where they load instead of the contributions, which makes
# that proof tractable.
mc=$out/model_check
rm -rf "$mc" && mkdir -p "$mc"
for file in $(sed -n 's|^+++ b/||p' "tools/mutants/$edit.diff"); do
    module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$out/mutant/$file" | head -1)
    renames="${renames:-} -e s/\\b$module\\b/${module}_mutant/g"
done
mutant_files=""
for file in $(sed -n 's|^+++ b/||p' "tools/mutants/$edit.diff"); do
    sed $renames "$out/mutant/$file" > "$mc/mutant_$(basename "$file")"
    mutant_files="$mutant_files $mc/mutant_$(basename "$file")"
done
case $miter in
    peak_miter)
        harness="tools/mutants/peak_side.sv tools/mutants/peak_miter.sv" ;;
    generator_miter) harness="tools/mutants/generator_side.sv tools/mutants/generator_miter.sv" ;;
    register_path_miter) harness="tools/mutants/register_path_side.sv tools/mutants/register_path_miter.sv" ;;
    bridge_core_miter) harness="tools/mutants/bridge_core_miter.sv" ;;
    *)               harness="tools/mutants/bridge_side.sv tools/mutants/$miter.sv" ;;
esac
parameters=""
[ "$name" = odd_tap_free_start ] && parameters="-G FREE_START=1"
[ "$name" = state_sync_core_control ] && parameters="-G RESPONSE_DATA=0 -G REQUEST_WORDS=0"
[ "$name" = state_sync_core_request ] && parameters="-G RESPONSE_DATA=0"
[ "$name" = state_sync_core_response ] && parameters="-G REQUEST_WORDS=0"
[ "$name" = state_sync_core_words ] && parameters="-G WORDS_ALWAYS=1"

# ABC's sequential prover
prover="dprove -v -T 1500"
prover_limit=1800

# The bridge's data comparisons were undecided in dprove, whose interpolation takes its first few minutes, so
# they take PDR alone with a longer limit.
case $name in
    state_sync_core_request|state_sync_core_response)
        prover="scleanup; pdr -v -T 3000"
        prover_limit=3300 ;;
esac
cat > "$mc/miter.ys" <<EOF
read_slang --top $miter $parameters $sources tb/cells/sg13g2_slgcp_1.v $mutant_files $harness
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
# ABC writes an unsolved miter into its working folder, so it runs in the output folder.
(cd "$mc" && timeout $prover_limit yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; $prover") > "$mc/dprove.log" 2>&1
mc_verdict=$(grep -o 'Networks are [A-Za-z ]*' "$mc/dprove.log" | tail -1)
if grep -q '^Property proved' "$mc/dprove.log"; then
    mc_verdict="Networks are equivalent"
fi
if grep -q 'was asserted in frame' "$mc/dprove.log"; then
    mc_verdict="Networks are NOT EQUIVALENT (an output was asserted)"
fi
echo "$name: model check ($miter): ${mc_verdict:-no verdict}"

# The model check decides: 0 equivalent, 1 a difference, 2 no answer. An equivalence checker that could not
# run fails the script too; its verdicts 1 and 2 are only reported above.
[ $eq_status -le 2 ] || exit 2
case $mc_verdict in
    "Networks are equivalent") exit 0 ;;
    "Networks are NOT EQUIVALENT"*) exit 1 ;;
    *) exit 2 ;;
esac
