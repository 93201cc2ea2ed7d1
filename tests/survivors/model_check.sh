#!/bin/bash
# Model check of one lost-reset mutant against its release's RTL, with the project's harnesses in tools/mutants:
# both copies from a start of zeros, test_mode low, every output of the harness compared in every step.
# Usage: model_check.sh core_request|square_valid (release 2.0) or square_valid_fast (release 3.0)
set -u -o pipefail
cd "$(dirname "$0")/../.." || exit 2
name=$1
case $name in
    core_request) copy=d1_3;   file=ring_bridge.sv;   miter=bridge_miter_free
                  harness="tools/mutants/bridge_side.sv tools/mutants/bridge_miter_free.sv" ;;
    square_valid) copy=d1_103; file=peak_detector.sv; miter=peak_miter
                  harness="tools/mutants/peak_side.sv tools/mutants/peak_miter.sv" ;;
    square_valid_fast)
                  copy=d1_94;  file=peak_detector.sv; miter=peak_miter
                  harness="tools/mutants/peak_side.sv tools/mutants/peak_miter.sv" ;;
    *) echo "unknown $name" >&2; exit 2 ;;
esac
out=build/survivors/proofs/$name
rm -rf $out && mkdir -p $out
rtl=build/final_power/rtl
copies=build/survivors/rtl
if [ "$name" = square_valid_fast ]; then
    rtl=build/final_fast/rtl
    copies=build/survivors_fast/rtl
fi
sources=$(for f in $(sed -e 's|//.*||' $rtl/files.f | xargs -n1 basename); do printf '%s ' $rtl/$f; done)
module=${file%.sv}
sed "s/\b$module\b/${module}_mutant/g" $copies/$copy/$file > $out/mutant_$file
cat > $out/miter.ys <<YS
read_slang --top $miter $sources tb/cells/sg13g2_slgcp_1.v $out/mutant_$file $harness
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
write_aiger -I -B -zinit $out/miter.aig
YS
yosys -q -l $out/miter.log -s $out/miter.ys > /dev/null 2>&1 || { tail -5 $out/miter.log; exit 2; }
(cd $out && timeout 1800 yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; dprove -v -T 1500") > $out/dprove.log 2>&1
grep -o 'Networks are [A-Za-z ]*' $out/dprove.log | tail -1
grep -q 'Networks are equivalent' $out/dprove.log
