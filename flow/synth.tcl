yosys -import
source flow/settings.tcl
file mkdir $build $reports

set libraries [liberty_files SS]
set cell_libraries [lrange $libraries 0 end-[llength $macro_masters]]
set liberty_args {}
foreach file $libraries {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
read_liberty -lib -overwrite {*}$libraries

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $design

# registers are named after proc, before port names can take over their outputs
yosys proc
yosys rename -wire

# coarse, with the main units kept apart
synth -top $design -run :fine -booth
foreach pattern $synth_keep_modules {
    setattr -mod -set keep_hierarchy 1 $pattern
}
keep_hierarchy -min_cost $synth_keep_min_cost
synth -top $design -flatten -run coarse:fine -booth

# fine, without the kit's adder map
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# register cells take the names of the wires they drive, which the floorplan and scan look up
yosys rename -wire
opt -purge

# flops from the lvt library only
dfflibmap -liberty [lsearch -inline $cell_libraries *SEQ_LVT_SS*] {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints "set_load 4"
close $constraints
abc -script flow/abc.script -D $synth_period -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# reports by module, then flat
tee -o $reports/synth_modules.txt stat {*}$liberty_args -top $design

# unnamed cells get public names first, so that they keep their unit's prefix through flatten
yosys rename -enumerate -pattern c%_ t:*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
