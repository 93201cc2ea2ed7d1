#!/bin/bash
# Formal check of each non-reset survivor's module, and of the same modules on the real release 2.0 RTL
cd "$(dirname "$0")/../.." || exit 2
out=build/survivors/formal
mkdir -p $out
export FORMAL_LIMIT=${FORMAL_LIMIT:-300}
one() {
    local name=$1 rtl=$2 modules=$3 extra=${4:-}
    local start=$SECONDS
    FORMAL_JOBS=1 FORMAL_MODULES="$modules" tests/formal/run.sh $extra $rtl build/final_gain/rtl $out/$name > $out/$name.log 2>&1
    echo "$name exit $? ($((SECONDS - start)) s): $(tr '\n' ' ' < $out/$name.log)"
}
(
one base_ring_bridge build/final_power/rtl ring_bridge --all &
one d1_18 build/survivors/rtl/d1_18 ring_bridge &
one d1_92 build/survivors/rtl/d1_92 ring_bridge &
one d2_97 build/survivors/rtl/d2_97 ring_bridge &
wait
one d2_104 build/survivors/rtl/d2_104 ring_bridge &
one base_pulse_generator build/final_power/rtl pulse_generator &
one d1_97 build/survivors/rtl/d1_97 pulse_generator &
one d2_31 build/survivors/rtl/d2_31 pulse_generator &
wait
one base_ccdf_histogram build/final_power/rtl ccdf_histogram &
one d1_100 build/survivors/rtl/d1_100 ccdf_histogram &
one base_peak_detector build/final_power/rtl peak_detector &
one d2_14 build/survivors/rtl/d2_14 peak_detector &
wait
one base_sram_1p_64x64 build/final_power/rtl sram_1p_64x64 --all &
one d2_19 build/survivors/rtl/d2_19 sram_1p_64x64 &
one base_cfr build/final_power/rtl cfr &
one d2_106 build/survivors/rtl/d2_106 cfr &
wait
) 2>&1
