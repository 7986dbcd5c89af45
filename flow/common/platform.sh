#!/bin/sh
# Run-time copy of the IHP SG13G2 views that both levels use
set -eu

dest=$1
orfs=${FLOW_HOME:?}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

rm -rf "$dest.tmp"
mkdir -p "$dest.tmp/lef" "$dest.tmp/lib" "$dest.tmp/gds" "$dest.tmp/verilog"

cp "$orfs/lef/sg13g2_tech.lef" "$orfs/lef/sg13g2_stdcell.lef" "$dest.tmp/lef/"
cp "$orfs/gds/sg13g2_stdcell.gds" "$dest.tmp/gds/"
for corner in $corners; do
  cp "$orfs/lib/sg13g2_stdcell_$corner.lib" "$dest.tmp/lib/"
done
cp "$orfs/setRC.tcl" "$orfs/rcx_patterns.rules" "$orfs/sg13g2.lyt" "$orfs/sg13g2.lyp" "$orfs/sg13g2.map" "$dest.tmp/"

# Memory views keep the kit's names, so their fast view stays the one at -55 C
for macro in $macros; do
  cp "$sram/lef/$macro.lef" "$dest.tmp/lef/"
  cp "$sram/gds/$macro.gds" "$dest.tmp/gds/"
  cp "$sram/verilog/$macro.v" "$dest.tmp/verilog/"
  cp "$sram/lib/${macro}_slow_1p08V_125C.lib" "$sram/lib/${macro}_typ_1p20V_25C.lib" \
     "$sram/lib/${macro}_fast_1p32V_m55C.lib" "$dest.tmp/lib/"
done

rm -rf "$dest"
mv "$dest.tmp" "$dest"
