#!/bin/sh
# Equivalence of a placed partition netlist with its RTL
# Words: top, netlist without scan outputs, synthesis stages folder, work folder, then the RTL files

set -e
top="$1"
netlist="$2"
stages="$3"
work="$4"
shift 4

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_files=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    lib_files="$lib_files $(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -n 1)"
  done
  lib_files="$lib_files $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
lib_files="$lib_files $libs/fakeram_256x64.lib $libs/fakeram_256x128.lib"

# Lay the inputs one folder below a real work folder, because the checker refuses links
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/$top.v"
cp -r "$stages" "$work/st"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference of $top"
lib_flags=""
for lib in $lib_files; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/$top.v" -I rtl/common "$@" > "$work/ref.log" 2>&1 || {
  cat "$work/ref.log"
  exit 1
}

# Let an x of the reference take any value where the RTL leaves one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(for lib in $lib_files; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/$top.v', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk']
reset: {core_rst_n: 0}
reset_cycles: 3
constants: {scan_en: 0}
hints: ['st']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only a proof passes
echo "equivalence: checking $netlist, golden x $golden_x"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAILED, exit $status"
  exit 1
fi
echo "equivalence: PASSED"
