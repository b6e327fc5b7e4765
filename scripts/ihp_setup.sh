#!/usr/bin/env bash
set -euo pipefail

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
: "${PDK_ROOT:?PDK_ROOT must point at the installed kits}"

stock="$FLOW_HOME/platforms/ihp-sg13g2"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
platform="${1:-build/flow/platform}/ihp-sg13g2"

rm -rf "$platform"
mkdir -p "$platform"

# STOCK FILES
for path in "$stock"/*; do
  ln -s "$path" "$platform/$(basename "$path")"
done
rm "$platform/config.mk" "$platform/make_tracks.tcl" "$platform/fastroute.tcl" "$platform/lib"

# STANDARD-CELL TIMING
# The kit's standard-cell Liberty (revision 0.1.4) replaces the platform's copy (revision 0.1.3).
# The two differ in input capacitance: the kit's gives each pin a range for rise and fall, whose
# upper end made three top paths 0.19 ns slower at the slow corner than the flow had timed them
# (runs/021, flat timing). Every other view in the folder stays the platform's.
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
mkdir "$platform/lib"
for path in "$stock"/lib/*; do
  name="$(basename "$path")"
  case "$name" in
    sg13g2_stdcell_*.lib)
      [ -f "$cells/$name" ] || { echo "ihp_setup: missing $cells/$name"; exit 1; }
      grep -q 'revision : "\$Revision: 0.1.4 \$"' "$cells/$name" \
        || { echo "ihp_setup: $cells/$name is not revision 0.1.4"; exit 1; }
      ln -s "$cells/$name" "$platform/lib/$name" ;;
    *)
      ln -s "$path" "$platform/lib/$name" ;;
  esac
done

# CONFIGURATION
# sg13g2_slgcp_1 stays usable because the RTL instantiates it as the clock gate.
# Decap cells are left out of the fill list, so filling before detailed routing stays clean.
sed -e '/^sg13g2_slgcp_1 \\$/d' \
    -e 's/^export FILL_CELLS ?=.*/export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8/' \
    "$stock/config.mk" > "$platform/config.mk"
grep -q '^sg13g2_slgcp_1' "$platform/config.mk" && { echo "ihp_setup: sg13g2_slgcp_1 is still in DONT_USE_CELLS"; exit 1; }
grep -q 'decap' "$platform/config.mk" && { echo "ihp_setup: a decap cell is still in FILL_CELLS"; exit 1; }

# The kit's SRAM views replace the platform's copies, whose 1024x64 Liberty gives
# A_DOUT a max_capacitance of 6.4e-14 pF (a unit slip).
cat >> "$platform/config.mk" <<MAKE

# SRAMS
export SRAM_DIR = $sram
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export SRAM_LEFS = \$(foreach macro,\$(SRAM_MACROS),\$(SRAM_DIR)/lef/\$(macro).lef)
export SRAM_GDS = \$(foreach macro,\$(SRAM_MACROS),\$(SRAM_DIR)/gds/\$(macro).gds)
export SRAM_SLOW_LIBS = \$(foreach macro,\$(SRAM_MACROS),\$(SRAM_DIR)/lib/\$(macro)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS = \$(foreach macro,\$(SRAM_MACROS),\$(SRAM_DIR)/lib/\$(macro)_fast_1p32V_m55C.lib)
export SRAM_TYP_LIBS = \$(foreach macro,\$(SRAM_MACROS),\$(SRAM_DIR)/lib/\$(macro)_typ_1p20V_25C.lib)
MAKE

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um rows of nine tracks).
cat > "$platform/make_tracks.tcl" <<'TCL'
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
TCL

# GLOBAL ROUTING
cat > "$platform/fastroute.tcl" <<'TCL'
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
TCL

for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
  for view in "lef/$macro.lef" "gds/$macro.gds" "lib/${macro}_slow_1p08V_125C.lib" "lib/${macro}_fast_1p32V_m55C.lib"; do
    [ -f "$sram/$view" ] || { echo "ihp_setup: missing $sram/$view"; exit 1; }
  done
done
echo "ihp_setup: wrote $platform"
