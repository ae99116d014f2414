#!/usr/bin/env bash
# usage: tools/sram_compare.sh WORK_FOLDER TOP FILE... [+PLUSARG...]
# Runs TOP, a bench of the SRAM models or the testbench with one of them, with poppy in four
# states, from X, with the kit's cell models and the kit's SRAM core model, which the kit's
# macro model instantiates under FUNCTIONAL. Specify blocks are off. Exit 0 only when the run
# reaches its end without an error.
set -euo pipefail

work=$1
top=$2
shift 2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

# the primitives must come before the cells that instantiate them unnamed
mkdir -p "$work"
poppy sim --top "$top" --threads "$threads" --build-threads "$threads" --cache "$work/cache" \
    -nospecify +define+FUNCTIONAL \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$@"
