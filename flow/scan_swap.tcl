# SCAN FLOPS
# Every flop becomes its scan twin of the same drive, with SCE on scan_en. SCD is left
# open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  utl::error FLW 930 "The netlist has no scan_en port."
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> library base drive]} {
    continue
  }
  set scan_master "NULL"
  foreach size [list $drive 1 2 4] {
    set scan_master [$db findMaster ${library}s${base}_$size]
    if {$scan_master != "NULL"} {
      break
    }
  }
  if {$scan_master == "NULL"} {
    utl::error FLW 931 "No scan twin for $master_name ([$inst getName])."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  dict incr swapped [$scan_master getName]
}

set total 0
dict for {master count} $swapped {
  utl::info FLW 932 [format "%6d %s" $count $master]
  incr total $count
}
utl::info FLW 933 "Swapped $total flops for scan flops."
