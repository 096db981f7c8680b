#!/usr/bin/env bash
set -euo pipefail

database=$1
chain_file=$2
sim_dir=$3
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

for file in "$database" "$chain_file"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL $file missing"
    exit 1
  fi
done
rm -rf "$sim_dir"
mkdir -p "$sim_dir"

# NETLIST AND CHAIN TABLE
SIM_DB=$database SIM_CHAINS=$chain_file SIM_DIR=$sim_dir \
  openroad -no_init -no_splash -exit scripts/scan_shift_sim.tcl > "$sim_dir/netlist.log" 2>&1

# CELL MODELS
# Yosys builds a model of every cell from its Liberty function. The clock gate
# has none, so the testbench carries its model.
liberty=""
for lib in "$library_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_nldm_*.lib*; do
  liberty="$liberty read_liberty -ignore_miss_func $lib;"
done
yosys -q -l "$sim_dir/cells.log" -p "$liberty write_verilog -noattr $sim_dir/cells.v" > /dev/null

# SIMULATION
# The project's macro models stand in for the SRAMs. Their outputs reach no
# scan input, so shifting does not depend on them.
iverilog -g2012 -o "$sim_dir/scan_shift_sim.vvp" -s scan_shift_sim \
  scripts/scan_shift_sim.sv "$sim_dir/cells.v" "$sim_dir/netlist.v" tb/models/*.sv \
  > "$sim_dir/compile.log" 2>&1 || { tail -n 20 "$sim_dir/compile.log"; echo "SCAN SHIFT FAIL compile"; exit 1; }
vvp -n "$sim_dir/scan_shift_sim.vvp" +chains="$sim_dir/chains.txt" > "$sim_dir/sim.log" 2>&1 || true
grep -E '^(chain|SCAN SHIFT)' "$sim_dir/sim.log" | tail -n 40
grep -q '^SCAN SHIFT PASS' "$sim_dir/sim.log"
