# Scan flop swap: every flop becomes its scan twin, with the scan enable
# tied low and the scan data looped back from its own output, so that the
# function is unchanged. The chains are stitched by location later.

source flow/common.tcl

load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# One tie cell drives every scan enable until the chains are stitched;
# repair then buffers that net as it will buffer scan_en.
set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_CELL_NAME)] scan_enable_tie]
set enable [odb::dbNet_create $block scan_enable_tied]
[$tie findITerm LO] connect $enable

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df\w+)$} $master -> prefix with_enable flop]} {
    continue
  }
  set twin_name "${prefix}s${with_enable}${flop}"
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] $master"
    continue
  }

  # Keep the name and nets, on a new instance of the twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }

  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_q"]
  }
  [$inst findITerm SCD] connect [$output getNet]
  [$inst findITerm SCE] connect $enable
  incr swapped
}

global_connect

set file [open $reports/3_scan.rpt w]
puts $file "scan flops swapped: $swapped"
puts $file "flops without a scan twin: [llength $kept]"
foreach line $kept {
  puts $file "  $line"
}
close $file

write_db $results/3_scan.odb

setup_timing
report_stage 3_scan
