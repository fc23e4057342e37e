#!/bin/sh
# Channelizer unit bench: model vectors against the RTL
# Usage: tests/channelizer_unit/run.sh [CHANNELS] [SEED], from the repository root
set -e
channels=${1:-64}
seed=${2:-1}
root=$(pwd)
build=$root/build/chan/unit$channels
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build/rtl"

echo "unit: copying RTL for $channels channels"
cp rtl/*.sv "$build/rtl/"
sed -i "s/localparam int CHANNELS = [0-9]*;/localparam int CHANNELS = $channels;/" "$build/rtl/jacksmelt_pkg.sv"

echo "unit: writing vectors"
python3 tests/channelizer_unit/gen_vectors.py --channels "$channels" --seed "$seed" --out "$build" | tee "$build/vectors.log"
cycles=$(wc -l < "$build/stimulus.hex")

echo "unit: building"
verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module channelizer_unit_tb --Mdir "$build/obj" \
  "$build/rtl/jacksmelt_pkg.sv" $(ls "$build"/rtl/*.sv | grep -v jacksmelt_pkg) \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  tests/channelizer_unit/channelizer_unit_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "UNIT FAIL: build"; exit 1; }

echo "unit: running"
"$build/obj/Vchannelizer_unit_tb" +vectors="$build" +cycles="$cycles" | tee "$build/run.log"
grep -q "^UNIT PASS" "$build/run.log"
