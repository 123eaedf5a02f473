set input grid
source flow/setup.tcl

# Every flop becomes the scan flop of the same drive and name, with its enable on scan_en. No scan flop has an
# asynchronous clear and every reset is synchronous, so none is left out. The chains are stitched after global
# placement, so the scan inputs stay open until then. The two masters differ in pins, so each flop is made anew.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped $master
}
dict for {master count} $swapped {
  puts "scan: $count $master"
}

set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
set left [lsearch -all -inline -regexp $masters {^(DFF|DHL|DLL)}]
if {[llength $left]} {
  error "scan: [llength $left] sequential cells without a scan twin: [lsort -unique $left]"
}

global_connect
write_db $flow_dir/scan.odb
