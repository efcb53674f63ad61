#!/usr/bin/env bash
# ============================================================================
# prove.sh
# eqcheck job of a netlist against the RTL
# ============================================================================

set -euo pipefail

level=$1
netlist=$2
stages=$3
folder=$4
scan=${5:-}

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd -P)

# eqcheck refuses paths through a link and inputs in its own folder, so the
# job runs in the real folder with its inputs one level below.
mkdir -p "$folder"
folder=$(cd -P "$folder" && pwd)
rm -rf "$folder/in"
mkdir -p "$folder/in"

# Libraries, slow corner, as synthesis read them
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  liberty+=("$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in AO OA SIMPLE; do
    liberty+=("$libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
if [ "$level" = swc_top ]; then
  liberty+=("$libs/fakeregfile_128x64.lib" "$libs/fakeregfile_64x64.lib")
fi

# Sources without the macros' models
sources=()
while read -r word; do
  case $word in
    ''|rtl/macros/*) ;;
    *) sources+=("$root/$word") ;;
  esac
done < <(sed -e 's@//.*@@' -e 's@#.*@@' rtl/files.f | tr -s ' \t' '\n\n')

# Reference
reference_options=()
for lib in "${liberty[@]}"; do
  reference_options+=(--lib "$lib")
done
if [ "$level" = swc_top ]; then
  reference_options+=(--blackbox swc_port)
fi
constants="{}"
if [ "$scan" = scan ]; then
  reference_options+=(--remove-port scan_out)
  constants="{scan_en: 0}"
fi
gatesyn ref --top "$level" "${reference_options[@]}" -o "$folder/in/ref.v" \
  --findings "$folder/in/findings.txt" "${sources[@]}" > "$folder/ref.log" 2>&1

# Candidate, with the scan outputs taken off once the chains are stitched
if [ "$scan" = scan ]; then
  sed -E -e 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out\s*;/\1wire\2 scan_out;/' \
         -e '/^module /,/\);/ s/\bscan_out\s*,\s*//; /^module /,/\);/ s/,\s*scan_out\s*\)/)/' \
    "$netlist" > "$folder/in/net.v"
else
  cp "$netlist" "$folder/in/net.v"
fi
cp -r "$stages" "$folder/in/stages"

# Clocks and resets. Resets pass two synchronizer stages and then, at the
# Gray FIFOs, two more into the other side, so they are held for 8 ticks.
case $level in
  swc_port)
    clocks="'core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'tx_clk'"
    resets="{core_rst_n: 0, rx_rst_n0: 0, rx_rst_n1: 0, rx_rst_n2: 0, rx_rst_n3: 0, tx_rst_n: 0}"
    ;;
  swc_top)
    clocks="'core_clk', 'apb_pclk'"
    resets="{core_rst_n: 0, apb_presetn: 0}"
    for port in 0 1 2 3 4 5 6 7; do
      clocks="$clocks, 'p${port}_tx_clk'"
      for lane in 0 1 2 3; do
        clocks="$clocks, 'p${port}_rx_clk$lane'"
      done
    done
    ;;
esac

libraries=$(printf "'%s', " "${liberty[@]}")

# Where the RTL leaves a value open (x, an undriven net, a full or parallel
# case), the netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
fi

# Job
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
reset: $resets
reset_cycles: 8
constants: $constants
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1800
threads: ${TOOL_THREADS:-4}
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log
exit $status
