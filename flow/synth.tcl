# Synthesis of baliem_l1d for ASAP7 at the slow corner
yosys -import

set build $::env(BUILD)
set period $::env(PERIOD)
set lib_dir $build/lib
set platform $::env(FLOW_HOME)/platforms/asap7

# Cell libraries
# Logic maps to LVT and RVT only. The flops come from the LVT library because clock-to-output counts on
# every register path, and SLVT is left to the placement repair.
set logic_libs [lsort [glob $lib_dir/*_LVT_SS_*.lib $lib_dir/*_RVT_SS_*.lib]]
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [list $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeram7_128x64.lib]

foreach lib [concat $logic_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, the rest are barred by the platform.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top baliem_l1d \
  --blackboxed-module fakeram7_2048x39 --blackboxed-module fakeram7_128x64 \
  {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top baliem_l1d

# Generic synthesis, flat
# Flat synthesis merges registers that load the same value, such as the write registers that each
# array copy keeps beside its own macros, and then one flop drives both copies. Every register is
# kept whole through generic synthesis, and only those that drive nothing are removed afterwards.
yosys proc
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}
synth -top baliem_l1d -flatten -noabc
setattr -unset keep {t:$_*DFF*} {t:$_*DLATCH*}
opt_clean -purge

# Register names
# Every flop is named after the register bit it holds, so that equivalence and scan can find it.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
# ABC sees no wires, derates, setup or uncertainty, so it aims at 70% of the period. On the full RTL
# this took the mapped delay from 1108 to 1006 ps at the same area.
abc -D [expr {0.7 * $period}] {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Every output port gets a driver of its own, so that no two ports share a net.
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Checks and reports
tee -o $build/reports/synth_check.txt check -mapped
foreach lib $macro_libs { lappend liberty_args -liberty $lib }
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
