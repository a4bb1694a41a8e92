yosys -import

source flow/platform.tcl
set top $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# READ
set slow_libs [cell_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top \
  --blackboxed-module clock_gate]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Multipliers get Booth encoding and adders a Kogge-Stone carry tree. The kit's
# full-adder cells are too slow for the decay multipliers at this clock.
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v

# Cells take the names of the wires they drive, so registers keep their RTL names.
yosys rename -wire
opt -purge

# CELL MAPPING
techmap -map flow/clock_gate_map.v
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt

setundef -zero

set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $buffer_cell"
# the load of four BUFx1 inputs, as the kit gives ABC
puts $stream "set_load 3.898"
close $stream

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

# A block keeps its own parameters, and the netlist readers after synthesis take
# none on an instance.
foreach module $::env(BLACKBOXES) {
  set names {}
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# REPORT AND WRITE
tee -o $out_dir/1_synth_check.txt check -assert -mapped
tee -o $out_dir/1_synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
