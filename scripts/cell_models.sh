#!/usr/bin/env bash
# Simulation models of the standard cells
#
# Usage: scripts/cell_models.sh FOLDER NETLIST...
# CELL_LIBS lists the cells' Liberty files.
set -euo pipefail

folder=${1:?usage: cell_models.sh FOLDER NETLIST...}
shift
platform=${PLATFORM_DIR:-build/platform/asap7}
cell_libs=${CELL_LIBS:-$(ls $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib 2>/dev/null || true)}
if [ -z "$cell_libs" ]; then
    echo "cells: FAIL  no cell Liberty found under $platform"
    exit 1
fi
for file in $cell_libs "$@"; do
    if [ ! -f "$file" ]; then
        echo "cells: FAIL  $file is missing"
        exit 1
    fi
done
mkdir -p "$folder"

# Read every cell's function from Liberty
echo "cells: reading $(echo $cell_libs | wc -w) Liberty files"
reads=$(for library in $cell_libs; do printf 'read_liberty -ignore_miss_func -ignore_miss_dir %s; ' "$library"; done)
yosys -q -p "$reads write_verilog -noattr $folder/cells.v" > "$folder/cells.log" 2>&1 || {
    echo "cells: FAIL  see $folder/cells.log"
    exit 1
}

# Give each clock gate the project's model of the integrated clock gate
# Liberty describes the gate by a state table, which the reader leaves out.
for gate in $(grep -ho 'cell (ICG[A-Za-z0-9_]*)' $cell_libs | sed 's/cell (\(.*\))/\1/' | sort -u); do
    [ "$gate" = ICGx1_ASAP7_75t_L ] && continue
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L u_cell (.CLK, .ENA, .SE, .GCLK);\nendmodule\n\n' "$gate"
done > "$folder/clock_gates.v"

# Give the cells without logic empty models, and fail on any other unknown master
known=$(cat "$folder/cells.v" "$folder/clock_gates.v" models/*.sv | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
masters=$(cat "$@" | sed -n 's/^ *\([A-Za-z_][A-Za-z0-9_]*\) \+\\\?[^ ]\+ *(.*/\1/p' | sort -u)
: > "$folder/physical.v"
for master in $(comm -13 <(echo "$known") <(echo "$masters")); do
    case $master in
        module|search_partition|boomslang) ;;
        TAPCELL*|DECAP*|FILLER*) echo "module $master (); endmodule" >> "$folder/physical.v" ;;
        *)
            echo "cells: FAIL  no model for $master"
            exit 1
            ;;
    esac
done
echo "cells: $(grep -c '^module' "$folder/cells.v") cells, $(grep -c '^module' "$folder/clock_gates.v") clock gates" \
    "and $(grep -c '^module' "$folder/physical.v") cells without logic modelled"
