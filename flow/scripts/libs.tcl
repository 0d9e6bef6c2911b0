# Kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# List the cell libraries of one corner, in the order of vt_flavors
proc cell_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  return $files
}

proc cell_lefs {} {
  global platform_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  return $files
}

# Kit macros have one typical view, used at every corner
proc macro_libs {} {
  global lib_dir kit_macros
  set files {}
  foreach name $kit_macros { lappend files $lib_dir/$name.lib }
  return $files
}

proc macro_lefs {} {
  global platform_dir kit_macros
  set files {}
  foreach name $kit_macros { lappend files $platform_dir/lef/$name.lef }
  return $files
}

# Copy a Liberty file with every cell area multiplied by factor
proc scale_lib_area {src dst factor} {
  set in [open $src rb]
  if {[string match *.gz $src]} { zlib push gunzip $in }
  set text [read $in]
  close $in
  set out [open $dst w]
  foreach line [split $text \n] {
    if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
      set line "$head[format %.5f [expr {$value * $factor}]]$tail"
    }
    puts $out $line
  }
  close $out
}
