#!/usr/bin/env bash
set -euo pipefail

out=$1

# cell models from the SS Liberty of every flavour
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    files=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
    if [[ ! -f ${files[0]} ]]; then
      echo "cell_models: no Liberty for $group $flavour in $lib_dir"
      exit 1
    fi
    reads+="read_liberty -ignore_miss_func -ignore_miss_data_latch ${files[0]}; "
  done
done
TMPDIR=/tmp timeout 120 yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" || {
  echo "cell_models: no cell models from Liberty"
  exit 1
}
