#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh
# Proves one level's netlist equal to its RTL
# ============================================================================

# tools/eqcheck.sh TOP NETLIST STAGES WORK_DIR THREADS CLOCKS SCAN FILES...
# CLOCKS is a comma list. SCAN is 1 for a netlist with stitched chains, whose
# scan outputs are then left out of both sides and whose scan enable is held.
set -euo pipefail

top=$1
netlist=$2
stages=$3
work_dir=$4
threads=$5
clocks=$6
scan=$7
shift 7
sources=("$@")

for file in "$netlist" "${sources[@]}"; do
  [ -f "$file" ] || { echo "eqcheck.sh: $file is missing" >&2; exit 1; }
done
[ -d "$stages" ] || { echo "eqcheck.sh: stages folder $stages is missing" >&2; exit 1; }

# Libraries of the slow corner
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -n 1)")
  done
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference and netlist copy
ref_options=()
if [ "$scan" = 1 ]; then
  ref_options+=(--remove-port scan_out)
  python3 tools/strip_ports.py "$netlist" "$work/in/net.v" "$top" scan_out
else
  cp "$netlist" "$work/in/net.v"
fi
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${ref_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"
cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (a read past the end of an array, say),
# the netlist may hold any value there, which only dont_care accepts.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck.sh: the reference leaves values open (in/findings.txt), so golden_x is dont_care"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt"
fi

# Job file
quoted_libs=$(printf "'%s', " "${libraries[@]}")
quoted_clocks=$(printf "'%s', " ${clocks//,/ })
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${quoted_clocks%, }]"
  echo "hints: ['in/stages']"
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  if [ "$scan" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  # Two clocks: pulses and crossings are left to the crossing check.
  if [ "$(echo "${clocks//,/ }" | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
} > "$work/job.yaml"

# Only exit 0 is a proof, and 2 is no answer.
cd "$work"
eqcheck --config job.yaml
