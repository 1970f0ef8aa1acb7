# Port buffers, for the scan ports at stitching and for every other signal
# port after the repairs of global routing

proc is_buffer {iterm} {
  return [regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]
}

proc buffer_port {bterm master} {
  set net [$bterm getNet]
  set plain 1
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm]} {
      set plain 0
    }
  }
  if {$plain} {
    return 0
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $::block $master ${name}_port_buffer]
  set inner [odb::dbNet_create $::block ${name}_port]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return 1
}

# Repair can take out a port's buffer where the port's logic stands beside it
# (mrg_ready beside the buffer's read logic). Each signal port whose net
# reaches logic other than registers, with no buffer, gets one, kept from
# later repairs.
proc buffer_bare_ports {master} {
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* $name] || [string match scan_* $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $cell]} {
        set logic 0
        break
      }
      if {![regexp {__(s?e?df|dl)} $cell]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    buffer_port $bterm $master
    [$::block findInst "[string map {[ _ ] {}} $name]_port_buffer"] setDoNotTouch 1
    puts "port buffered: $name"
    incr count
  }
  return $count
}
