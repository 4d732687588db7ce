#!/usr/bin/env bash
# Writes simulation models for the cells that a netlist names: every threshold
# from the slow Liberty with no delays, latch-based clock gates, and empty
# fill, decap and tap cells.
# Usage: tools/cell_models.sh NETLIST OUT_DIR   (writes OUT_DIR/cells.v and OUT_DIR/extra_cells.v)
set -u
netlist=$1
out=$2
mkdir -p "$out"
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=(--lib "$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
gatesyn models "${libs[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 || { tail -5 "$out/models.log"; exit 1; }

: > "$out/extra_cells.v"
for cell in $(grep -o '\bICGx[0-9A-Za-z]*_ASAP7_75t_[RLS]*\b' "$netlist" | sort -u); do
  cat >> "$out/extra_cells.v" <<MODEL
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
done
for cell in $(grep -o '^ *\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9]*_ASAP7_75t_[RLS]* ' "$netlist" | sort -u); do
  echo "module $cell (); endmodule" >> "$out/extra_cells.v"
done
