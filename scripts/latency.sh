#!/bin/sh
# Partition latency check
#
# Usage, from the project's root: scripts/latency.sh [RECON_LIMIT [SAD_LIMIT]]
set -e

recon_limit=${1:-5}
sad_limit=${2:-9}
folder=${LATENCY_RTL_FOLDER:-build/latency}

# Build the latency bench around the RTL
echo "latency: building in $folder"
mkdir -p $folder
rm -f $folder/run.log
verilator --binary --timing -j 4 --top-module latency_tb -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir $folder/obj -o latency \
  models/fakeram_256x64.sv models/fakeram7_128x64.sv models/ICGx1_ASAP7_75t_L.sv \
  rtl/*.sv tb/boomslang_model.sv tests/latency_tb.sv > $folder/build.log 2>&1 || {
  echo "latency: build failed, see $folder/build.log"
  exit 1
}

# Run it with the limits
echo "latency: limits $recon_limit and $sad_limit cycles"
$folder/obj/latency +recon_limit=$recon_limit +sad_limit=$sad_limit | tee $folder/run.log
grep -qx "LATENCY PASS" $folder/run.log
