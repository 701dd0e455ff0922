# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 901 "The block has no scan_en port."
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# DFFHQN to SDFH
# ASAP7's scan_replace fails here, so the swap is done by hand. SDFH stores its
# input inverted as DFFHQN does, so QN keeps its function. SI stays open until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No SDFHx${drive} in threshold $vt for [$inst getName]."
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Full scan check
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned] > 0} {
  utl::error FLW 903 "[llength $unscanned] registers have no scan master: [lrange $unscanned 0 9]"
}
if {$swapped == 0} {
  utl::error FLW 904 "No DFFHQN flop was found to swap."
}
utl::info FLW 905 "Swapped $swapped flops for SDFH scan flops."
