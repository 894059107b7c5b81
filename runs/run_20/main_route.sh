#!/bin/bash
# Main detailed route exactly as the flow runs it (ORFS do-5_2_route with flow/config.mk), on a
# 5_1_grt.odb that carries the trunk wires
set -e
work=$1
threads=${2:-6}
make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=$(git rev-parse --show-toplevel)/flow/config.mk WORK_HOME=$work \
    NUM_CORES=$threads 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*' do-5_2_route
