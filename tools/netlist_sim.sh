#!/bin/bash
set -euo pipefail
LAYPNR=${LAYPNR:-laypnr}
POPPY=${POPPY:-poppy}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

case ${1:-} in
netlist)
  out=$2
  database=$3
  script=$(mktemp --suffix .tcl)
  trap 'rm -f $script' EXIT
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$out.new" > "$script"
  "$LAYPNR" -exit "$script" > "$out.log" 2>&1 || { tail "$out.log"; exit 1; }
  mv "$out.new" "$out"
  ;;

sim)
  log=$2
  top=$3
  netlist=$4
  testbench=$5
  include=$6
  shift 6
  # The cells run without their specify blocks and the SRAM from its functional model.
  status=0
  timeout 300 "$POPPY" sim --top "$top" -nospecify -DFUNCTIONAL --threads 2 --build-threads 2 \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    +incdir+"$include" +incdir+"$(dirname "$testbench")" "$@" "$netlist" "$testbench" > "$log" 2>&1 || status=$?
  grep -E 'PASS|FAIL|[Ee]rror|[Ff]atal' "$log" | head -20
  # a run that never printed its verdict is a failure too
  if [ $status -eq 0 ] && ! grep -q '^PASS' "$log"; then status=1; fi
  exit $status
  ;;

*)
  echo "usage: netlist_sim.sh netlist OUT.v DATABASE | sim LOG TOP NETLIST TESTBENCH INCLUDE_DIR [OPTIONS]" >&2
  exit 2
  ;;
esac
