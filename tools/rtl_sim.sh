#!/usr/bin/env bash
# usage: tools/rtl_sim.sh WORK_FOLDER TOP FILE... [+PLUSARG...]
# Runs TOP, a bench of the RTL with its own SRAM model, with poppy in four states. The kit's
# cell models are read for the clock gate cell that the RTL instantiates; specify blocks are
# off. Exit 0 only when the run reaches its end without an error.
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
    "$@"
