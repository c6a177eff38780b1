# Yosys synthesis of cayambe_acq for sky130hd (yosys -c)
yosys -import

set top $::env(DESIGN)
set build $::env(BUILD)
set lib $::env(LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }

# read
read_liberty -lib $lib
read_liberty -lib $::env(SRAM_LIB)
read_slang --keep-hierarchy --top $top -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# RTL assertions are for simulation only
chformal -remove
delete {t:$check} {t:$print}

# Lanes, groups and wrappers keep their boundaries until mapping is done, so that equal
# registers in different lanes or distribution stages are never merged into one. read_slang
# names each instance's module MODULE$PATH.
foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# generic synthesis, no ABC yet
synth -top $top -flatten -noabc
opt_clean -purge

# readable register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops from the slow corner
dfflibmap -liberty $lib {*}$dont_use
opt_clean

# delay-driven mapping
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(PORT_DRIVER)"
puts $file "set_load [expr {$::env(SYNTH_LOAD_FF) / 1000.0}]"
close $file
set script "+strash;dch;map -D $::env(SYNTH_CLOCK_PS);topo;stime -c;buffer -c;upsize -c -D $::env(SYNTH_CLOCK_PS);dnsize -c -D $::env(SYNTH_CLOCK_PS);stime -c"
abc -liberty $lib {*}$dont_use -constr $constr -D $::env(SYNTH_CLOCK_PS) -script $script

# synchroniser instances, for the scan chains' ends
tee -q -o $build/synth_modules.txt ls
set file [open $build/sync_instances.txt w]
foreach line [split [read [open $build/synth_modules.txt]] "\n"] {
    foreach module $::env(SYNC_MODULES) {
        if {[regexp "^\\s*\\\\?$module\\\$$top\\.(\\S+)\$" $line -> path]} { puts $file $path }
    }
}
close $file

# Now flatten for place and route. Only opt_clean follows, since opt_merge would fold the
# lane and distribution registers that the boundaries kept apart.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
setundef -zero
splitnets
hilomap -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# reports and netlist
check -assert
tee -o $build/synth_stat.txt stat -liberty $lib -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
