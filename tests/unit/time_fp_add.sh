#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/arith/timing
mkdir -p "$build"
cd "$root"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# SYNTHESIS
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args+=" -liberty $lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

cat > "$build/abc.constr" <<EOF
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
EOF

cat > "$build/synth.ys" <<EOF
$(for lib in "${libs[@]}"; do echo "read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib"; done)
read_slang --top cre_fp32_add rtl/cre_compound_add.sv rtl/cre_lzc.sv rtl/cre_fp_align.sv rtl/cre_fp32_add.sv
hierarchy -check -top cre_fp32_add
synth -flatten -top cre_fp32_add
opt -purge
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_speed.script -D 1000 -constr $build/abc.constr $liberty_args $dont_use
splitnets
opt_clean -purge
rename -wire t:DFF*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
check -assert -mapped
tee -o $build/cell_stat.txt stat $liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/cre_fp32_add.v
EOF
yosys -q -l "$build/synth.log" -s "$build/synth.ys"

# TIMING AT SS
input_delay=${1:-400}
cat > "$build/sta.tcl" <<EOF
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_verilog $build/cre_fp32_add.v
link_design cre_fp32_add

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM read data comes about 240 ps after the edge with the derate, then the bypass mux.
set_input_delay $input_delay -clock core_clk [get_ports {a[*] b[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {a[*] b[*]}]
set_load 3.898 [all_outputs]

group_path -name stage1 -from [all_inputs]
group_path -name stage2 -from [all_registers]

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1

foreach group {stage1 stage2} {
  set path [find_timing_paths -path_group \$group -path_delay max]
  puts [format "%s worst slack %.1f ps" \$group [get_property \$path slack]]
}
EOF
sta -no_init -exit "$build/sta.tcl" > "$build/sta.log"

grep -E "cells$|Chip area" "$build/cell_stat.txt"
echo "input delay $input_delay ps"
grep "worst slack" "$build/sta.log"
! grep -q "worst slack -" "$build/sta.log"
