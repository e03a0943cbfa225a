# -----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of konini_bpd at SS
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set netlist   $flow_dir/1_synth.v
file mkdir $flow_dir/reports

# Cell views
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs $macro_lib

# Elaboration
read_slang --top $design_name -G LANES=$lanes {*}$rtl_files
hierarchy -check -top $design_name

# Generic synthesis
# The kit's full-adder map and the ABC pass inside synth are left out. The
# adders go to the final ABC run with the rest of the logic.
synth -top $design_name -flatten -noabc
chformal -remove

# Register names
# Every flop is named after the register bit that it holds, before mapping
# inserts inverters, so that equivalence and timing reports find the RTL name.
# A purge before this point would let a port alias in an upper module (such
# as a bus of bank outputs) take the register's name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
# ABC maps for delay and then sizes against the driver and load below. It
# inserts no buffers, since repair after placement buffers the fanout with
# real wire loads.
setundef -zero
set abc_script $flow_dir/abc.script
set script [open $abc_script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script
set constraints $flow_dir/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $constr
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# Reports
tee -o $flow_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
tee -o $flow_dir/reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $netlist
