# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ASAP7 has no scan flop with Q, so DFFHQN and DFFLQN take the SDFH and SDFL
# of the same drive and threshold, and every chain inverts at each stage.
proc scan_master_of {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive tag]} {
    return SDF${edge}x${drive}_ASAP7_75t_$tag
  }
  return ""
}

proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "the design has no scan_en port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set scan_name [scan_master_of $master_name]
    if {$scan_name eq ""} {
      lappend left "[$inst getName] ($master_name)"
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan flop $scan_name is not in the libraries"
    }

    # The scan flop has two pins more, so the instance is made anew under
    # its own name and takes over the nets of D, CLK and QN.
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan flops"
  if {[llength $left] > 0} {
    puts "Scan: [llength $left] flops have no scan twin and stay out of the chains"
    foreach name [lrange $left 0 19] {
      puts "  $name"
    }
  }
}

# Clock root of a register: follow its clock net back through buffers,
# inverters and clock gates to a port.
proc clock_root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Scan port net of a chain end; an output that the netlist ties low through
# buffers is cut loose from the tie, so the chain can drive it.
proc scan_out_iterm_or_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    return [list port $port]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match TIE* $master]} {
        $port disconnect
        return [list port $port]
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        return [list iterm $input]
      }
      error "scan output $port_name is driven by $master"
    }
  }
  return [list port $port]
}

proc connect_chain_output {sink net} {
  lassign $sink kind object
  if {$kind eq "port"} {
    $object connect $net
  } else {
    $object disconnect
    $object connect $net
  }
}

proc remove_dangling_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1} {
        set used 1
      }
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Flops of a clock are ordered in a serpentine over horizontal bands and cut
# into chains of equal length. A synchronizer's first stage never ends one.
proc stitch_scan_chains {clock_name chain_ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_root_of $inst] ne $clock_name} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set chain_count [llength $chain_ports]
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "clock $clock_name has $flop_count scan flops for $chain_count chains"
  }

  # Serpentine order
  set die [$block getDieArea]
  set band_count [expr {max(1, int(sqrt($flop_count / 40.0)))}]
  set band_height [expr {double([$die dy]) / $band_count}]
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members {}
    foreach flop $flops {
      set row [expr {min($band_count - 1, int(([lindex $flop 2] - [$die yMin]) / $band_height))}]
      if {$row == $band} {
        lappend members $flop
      }
    }
    set members [lsort -integer -index 1 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }

  # Chains
  set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chain_ports $chain] in_name out_name
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[llength $members] == 0} {
      error "chain $chain of clock $clock_name is empty"
    }
    set last [lindex $members end 0]
    if {[string match *stage1_q* [$last getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    set in_port [$block findBTerm $in_name]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_name]
      $in_port connect $net
    }
    foreach member $members {
      set inst [lindex $member 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    connect_chain_output [scan_out_iterm_or_port $out_name] $net
    puts "Scan: chain $in_name -> $out_name on $clock_name, [llength $members] flops"
  }
  remove_dangling_ties
}

proc scan_chain_ports {first count} {
  set ports {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
  }
  return $ports
}
