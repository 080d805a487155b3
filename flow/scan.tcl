# mux-scan twin of each flop
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Every flop becomes its scan twin under the same name, with its scan enable on scan_en.
# The scan data inputs stay open until the chains are stitched by placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] "$name.scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  puts "scan: $count flops swapped for their scan twins"
}

# Clock gates that synthesis inferred come with their test enable tied low. It goes on scan_en, as on the
# RTL's own gates, so that every register shifts.
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1 || ![string match sg13g2_tielo* [[[lindex $drivers 0] getMaster] getName]]} {
      error "scan: [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    $pin disconnect
    $pin connect $enable
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $net
    }
    incr count
  }
  puts "scan: $count inferred clock gates take their test enable from scan_en"
}

