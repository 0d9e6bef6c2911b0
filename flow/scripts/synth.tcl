# Synthesis

yosys -import

# Keep ABC's merged libraries out of the shared cache in /tmp
libcache -scl -disable
set design $::env(DESIGN)
set out $::env(OUT)
source flow/$design.tcl
source flow/scripts/libs.tcl
file mkdir $out/reports

# Read the slow corner as black boxes
set slow_libs [cell_libs SS]
foreach lib [concat $slow_libs [macro_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach {block views} $hard_blocks {
  read_liberty -overwrite -setattr liberty_cell -lib $views/${block}_SS.lib
}

# Elaborate; kit cells, macros and hardened blocks stay black boxes even where the RTL
# list carries their simulation models
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions --keep-hierarchy]
foreach name [concat [tee -q -s result.string select -list-mod =A:liberty_cell] [dict keys $hard_blocks]] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Coarse synthesis, flat
synth -flatten -top $design -run :fine -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name each flop after the register it holds (state_reg[3])
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys cd $design
foreach path [tee -q -s result.string select -list t:\$_*DFF*] {
  set name [string range $path [expr {[string first / $path] + 1}] end]
  if {[regexp {^(.*)\[(\d+)\]_reg$} $name -> base index]} {
    yosys rename $name "${base}_reg\[$index\]"
  }
}
yosys cd ..
opt -purge

# Map flops to the first flavor, then logic for delay
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lsearch -inline $slow_libs *_SEQ_[lindex $vt_flavors 0]_*] {*}$dont_use_args
opt
setundef -zero

set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
# Give ABC the faster flavors at a higher area cost so that it spends them only on
# critical logic; the netlist is reported against the kit's own areas.
set lib_args {}
file mkdir $out/kit
foreach lib $slow_libs {
  set vt [lindex [split [file tail $lib] _] 2]
  if {[dict exists $vt_area_cost $vt]} {
    set copy $out/kit/[file rootname [file tail [string map {.gz {}} $lib]]].lib
    scale_lib_area $lib $copy [dict get $vt_area_cost $vt]
    set lib $copy
  }
  lappend lib_args -liberty $lib
}
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constr -D $clock_period

# Clean up, tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
set stat_libs {}
foreach lib [concat $slow_libs [macro_libs]] { lappend stat_libs -liberty $lib }
tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat {*}$stat_libs

# Cell count against the locked ceiling, and the share of the fast flavor
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_* t:fake*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set handle [open signoff/$design.limits.toml]
regexp -line {^cells\s*=\s*(\d+)} [read $handle] -> ceiling
close $handle
set summary [list "Cells $cells with macros, hardened blocks aside (ceiling $ceiling)" \
  [format "SLVT %d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] \
    [expr {100 * $slvt_share_limit}]]]
foreach block [dict keys $hard_blocks] {
  lappend summary "Hardened $block: [llength [tee -q -s result.string select -list t:$block]] instances"
}
set handle [open $out/reports/synth_summary.txt w]
foreach line $summary {
  puts $line
  puts $handle $line
}
close $handle
if {$cells > $ceiling} { error "$cells cells exceed the ceiling of $ceiling" }
if {$slvt > $slvt_share_limit * $cells} { error "SLVT share over [expr {100 * $slvt_share_limit}]%" }

write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v
