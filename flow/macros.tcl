# macro groups: master, instance pattern and count
set macro_groups {
  histogram {RM_IHPSG13_2P_256x16_c2_bm_bist u_center.* 8}
  accumulator {RM_IHPSG13_2P_256x32_c2_bm_bist u_axis.* 4}
  replay {RM_IHPSG13_1P_256x32_c2_bm_bist u_axis.* 2}
  locus {RM_IHPSG13_1P_256x64_c2_bm_bist u_center.* 1}
}

# the instances of a group, in bank order; the bank is the first number in which their names differ
proc macro_group {group} {
  lassign [dict get $::macro_groups $group] master pattern count
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macro group $group: [llength $found] instances of $master match $pattern, $count expected"
  }
  if {$count == 1} {
    return [list [lindex $found 0 1]]
  }
  set position 0
  while { [llength [lsort -unique [lmap entry $found {lindex $entry 0 $position}]]] < $count} {
    incr position
    if {$position > 32} {
      error "macro group $group: no number tells the banks apart"
    }
  }
  lmap entry [lsort -integer -index [list 0 $position] $found] {lindex $entry 1}
}

# the macros of a row's groups, west to east
proc row_macros {groups} {
  concat {*}[lmap group $groups {macro_group $group}]
}
