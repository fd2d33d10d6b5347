#!/bin/sh
set -eu

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
cp "$EQUIV_NETLIST" "$work/in/netlist.v"
cp -r "$SYNTH_STAGES" "$work/in/stages"

# REFERENCE
# The RTL ties the scan outputs low, so they are left out of the reference.
libs=""
for lib in $SLOW_LIB $MACRO_SLOW_LIBS; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$DESIGN" $libs --threads 4 --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# JOB
lib_list=$(for lib in $SLOW_LIB $MACRO_SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
log_file: eqcheck.log
report_json: eqcheck.json
EOF

# PROOF
cd "$work"
eqcheck --config job.yaml
