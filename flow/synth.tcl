yosys -import

set kit $::env(KIT_DIR)
set out $::env(FLOW_BUILD)
set top daqing_prs
set period_ps 1111

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# kit views
set slow_libs [read_lines $kit/liberty_slow.txt]
set macros [read_lines $kit/macros.txt]
set dont_use {}
foreach cell [read_lines $kit/dont_use.txt] {
    lappend dont_use -dont_use $cell
}

# DFFHQx4 has no scan twin, and every other flop but DFFHQN would need a mux or a reset in scan
foreach cell {DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*} {
    lappend dont_use -dont_use $cell
}

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs

# rtl from the design description
set files [exec $::env(PYTHON_EXE) -c \
    "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $::env(DESIGN_JSON)]
set blackboxes {}
foreach macro $macros {
    lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -noabc

# Flops are named after the registers that they drive. This runs before any purge, which would leave a register
# that drives a port with only the port's name.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops to scan-replaceable DFFHQN in the first Vt, which also sets the flop Vt of the whole block
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# logic mapped for the core period over LVT, RVT and SLVT
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $period_ps -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
