# ddp scan flop swap

source [file dirname [info script]]/setup.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Find each flop's clock
set domain {}
foreach clock {clk fclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# Net that a pin drives or reads
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# Flop that drives a net, through inverters and buffers
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return NULL
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Clock pin of a flop behind a clock gate
proc gated {inst} {
  set net [pin_net $inst CLK]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find the synchronizer stages
# A free-running flop whose D comes straight from a flop of the other clock
# is a first stage, and the flop after it the second. Both stay plain flops,
# so that no chain runs through or ends on a synchronizer. Gated flops that
# take held words across are ordinary scan flops.
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain $name] || [gated $inst]} {
    continue
  }
  set source [driving_flop [pin_net $inst D]]
  if {$source eq "NULL"} {
    continue
  }
  set source_name [$source getName]
  if {[dict exists $domain $source_name] && [dict get $domain $source_name] ne [dict get $domain $name]} {
    dict set plain $name first
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $domain [$inst getName]]} {
    continue
  }
  set source [driving_flop [pin_net $inst D]]
  if {$source ne "NULL" && [dict exists $plain [$source getName]] && [dict get $plain [$source getName]] eq "first"} {
    dict set plain [$inst getName] second
  }
}

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan: port scan_en has no net"
}

# Swap each plain flop for its scan twin
# The twin has two more pins, which the database refuses to swap in place,
# so the flop is rebuilt under its own name with its nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    if {[regexp {^DFF} $master]} {
      lappend kept "[$inst getName] ($master, no scan twin)"
    }
    continue
  }
  set name [$inst getName]
  if {[dict exists $plain $name]} {
    lappend kept "$name (synchronizer, [dict get $plain $name] stage)"
    continue
  }
  if {![dict exists $domain $name]} {
    error "scan: flop $name is on no clock"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# Report the swap
set report [open $reports/scan.txt w]
puts $report "swapped $swapped flops to scan flops"
puts $report "kept [llength $kept] plain flops:"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan: swapped $swapped flops, kept [llength $kept] plain"

save_stage scan
