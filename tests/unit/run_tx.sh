#!/bin/sh
# Unit tests of the transmit side, run from the repository root

: "${SIMULATOR:?the simulator command comes from make unit}"
common="rtl/common/swc_pkg.sv rtl/common/swc_sync2.sv rtl/common/swc_reset_sync.sv rtl/common/swc_clock_gate.sv tests/unit/icg_model.sv"
failures=0

run() {
  top=$1
  shift
  files=$1
  shift
  echo "== $top $*"
  if $SIMULATOR sim $common $files tests/unit/$top.sv --top $top "$@" > /tmp/run_tx.$$ 2>&1 \
     && tail -n 1 /tmp/run_tx.$$ | grep -q "BENCH PASS"; then
    grep -E "FIGURE|BENCH" /tmp/run_tx.$$
  else
    grep -v warning /tmp/run_tx.$$ | tail -n 20
    failures=$((failures + 1))
  fi
  rm -f /tmp/run_tx.$$
}

# Transmit link and FIFO, both clock offsets and a tx reset
link="rtl/port/swc_tx_link.sv rtl/port/swc_tx_fifo.sv"
run swc_tx_link_tb "$link" --seed 1 +ppm=100 +seed=1
run swc_tx_link_tb "$link" --seed 2 +ppm=-100 +seed=2
run swc_tx_link_tb "$link" --seed 3 +ppm=100 +seed=3 +txreset
run swc_tx_link_tb "$link" --seed 4 +ppm=-100 +seed=4 +txreset

# Egress control against a scripted top and partner
egress="rtl/port/swc_egress_ctrl.sv"
run swc_egress_ctrl_tb "$egress" --seed 1
run swc_egress_ctrl_tb "$egress" --seed 2 +retry=30 +nack=15 +ready=90
run swc_egress_ctrl_tb "$egress" --seed 3 +retry=15 +nack=15 +stall=5 +bad=10
run swc_egress_ctrl_tb "$egress" --seed 4 +ready=20 +bad=15
run swc_egress_ctrl_tb "$egress" --seed 5 +latency=600 +retry=5 +nack=3 +ready=100
run swc_egress_ctrl_tb "$egress" --seed 6 +latency=400 +retry=0 +nack=0 +bad=0 +stall=0 +ready=100
run swc_egress_ctrl_tb "$egress" --seed 7 +lowretry +retry=2 +nack=2

# Line-rate feed with slot waits: start threshold and no idle inside packets
run swc_egress_ctrl_tb "$egress" --seed 8 +seed=8 +linerate +retry=0 +nack=0 +bad=0 +stall=0
run swc_egress_ctrl_tb "$egress" --seed 9 +seed=9 +linerate +retry=0 +nack=0 +bad=0 +stall=0

# Whole partition with its lanes looped back
run swc_port_tb "rtl/port/*.sv" --seed 1
run swc_port_tb "rtl/port/*.sv" --seed 2 +txreset
run swc_port_tb "rtl/port/*.sv" --seed 3 +rxreset

echo "failures: $failures"
[ $failures -eq 0 ]
