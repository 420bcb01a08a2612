# Macro placement by master name

source $::env(FLOORPLAN_FILE)
set block [ord::get_db_block]

# Group the macros by master
array set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend found([[$inst getMaster] getName]) $inst
  }
}
foreach {master count} {fakeram_256x128 8 fakeram7_256x32 1 fakeregfile_128x64 2} {
  set have [expr {[info exists found($master)] ? [llength $found($master)] : 0}]
  if {$have != $count} {
    utl::error FLW 930 "Found $have instances of $master, expected $count."
  }
}
if {[array size found] != 3} {
  utl::error FLW 931 "Unexpected macro masters: [array names found]."
}

# Return the half (lo or hi) named in the path after the given position
proc path_half {name start} {
  if {![regexp -nocase -start $start {(?:^|[^a-z])(lo|low|hi|high)(?:[^a-z]|$)} $name -> half]} {
    return ""
  }
  return [expr {[string match -nocase h* $half] ? "hi" : "lo"}]
}

# Sort the bank macros by the bank number and half in their paths
foreach inst $found(fakeram_256x128) {
  set name [$inst getName]
  if {![regexp -nocase -indices {bank[^0-9]*([0-9]+)} $name -> digits]} {
    utl::error FLW 932 "No bank number in $name."
  }
  set bank [string range $name {*}$digits]
  set half [path_half $name [lindex $digits 1]]
  if {$half eq "" || [info exists slot(bank,$bank,$half)] || ![info exists ::floorplan(bank,$bank,$half)]} {
    utl::error FLW 933 "Cannot assign $name to a bank half (bank '$bank', half '$half')."
  }
  set slot(bank,$bank,$half) $inst
}

# Order the copy queue halves by the half in their paths, else by name
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found(fakeregfile_128x64)]
set first [path_half [[lindex $queue 0] getName] 0]
set second [path_half [[lindex $queue 1] getName] 0]
if {$first eq "hi" && $second eq "lo"} {
  set queue [lreverse $queue]
}
set slot(fakeregfile_128x64,0) [lindex $queue 0]
set slot(fakeregfile_128x64,1) [lindex $queue 1]
set slot(fakeram7_256x32,0) [lindex $found(fakeram7_256x32) 0]

# Place each macro at its computed position
foreach key [lsort [array names slot]] {
  lassign $::floorplan($key) x y orientation
  set name [$slot($key) getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  utl::info FLW 934 "Placed $key: $name at $x $y $orientation."
}
