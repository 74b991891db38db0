# Scan swap and stitch

# Return the net on a port, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Return the net that a scan input reaches past its port buffers
proc port_head_net {name} {
    set net [port_net $name]
    while {[llength [set loads [net_loads $net]]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Return the input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Swap every DFFHQN flop for the SDFH of the same drive and flavour.
# The kit has no scan twin with an asynchronous control, so any other flop
# stops the swap. Clock gates stay, with scan_en on their test pins.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|ICG)} $master]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            if {[[$inst getMaster] isSequential]} {
                error "scan: [$inst getName] is a $master, which has no scan twin"
            }
            continue
        }
        set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
        if {$twin eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
        }

        # Record the connections, then rebuild the flop under its own name
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Order the scan flops of one chain.
# Placed flops run in vertical stripes, down one and up the next, so that an
# even number of stripes starts and ends the chain at the north edge, where
# the scan pins are. Unplaced flops go by name.
proc scan_order {flops placed} {
    if {!$placed} {
        return [lsort -dictionary -index 0 $flops]
    }
    set stripes 8
    set xs [lmap flop $flops { lindex $flop 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members {}
        foreach flop $flops {
            if {([lindex $flop 1] - $west) * $stripes / $width == $stripe} {
                lappend members $flop
            }
        }
        if {$stripe % 2} {
            lappend order {*}[lsort -integer -increasing -index 2 $members]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 2 $members]
        }
    }
    return $order
}

# Stitch the scan flops into chains from scan_in[i] to scan_out[i].
# SDFH has only QN, so each chain inverts from flop to flop.
proc scan_stitch {chains in_port out_port buffer} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            set origin [$inst getOrigin]
            lappend flops [list [$inst getName] [lindex $origin 0] [lindex $origin 1] $inst]
        }
    }
    if {![llength $flops]} {
        error "scan: no scan flops to stitch"
    }
    set placed [[lindex $flops 0 3] isPlaced]

    # Split the flops west to east into chains of equal length
    set flops [lsort -integer -index 1 [lsort -dictionary -index 0 $flops]]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set previous [port_head_net "$in_port\[$chain\]"]
        foreach flop [scan_order $members $placed] {
            set inst [lindex $flop 3]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Hang the chain on the buffer ahead of its output port
        set tail [port_tail_buffer "$out_port\[$chain\]" $buffer]
        set input [$tail findITerm A]
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
            release_tie $old
        }
        $input connect $previous
        puts "scan: chain $chain of [llength $members] flops"
    }
}

# Return the driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Return the first of the buffers that drive an output port, adding one where
# the port has none
proc port_tail_buffer {name buffer} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    set first "NULL"
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set first $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$first ne "NULL"} {
        return $first
    }

    # Put a buffer between the port and what drove it
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        release_tie $old
    }
    set first [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_buffer"]
    set net [odb::dbNet_create $block "${name}_net"]
    [$first findITerm Y] connect $net
    $port connect $net
    return $first
}

# Remove a net that a tie cell drives for nothing else, with its tie cell
proc release_tie {net} {
    if {[$net getBTermCount] > 0 || [llength [net_loads $net]] > 0} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^TIE} [[$driver getMaster] getName]]} {
        return
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
}
# Trace every chain from its input port to its output port, through buffers
# and inverters that repair may have put on the way, and fail on a break, a
# fork or a scan flop that no chain reaches. A scan input can sit behind the
# flop's own functional inverter and three rebuffering inverters, so the
# search goes eight cells deep.
proc scan_check {chains in_port out_port} {
    set block [ord::get_db_block]
    set total 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            incr total
        }
    }
    set reached 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [[$block findBTerm "$out_port\[$chain\]"] getNet]
        set net [port_head_net "$in_port\[$chain\]"]
        set length 0
        while {1} {
            set next {}
            set frontier [list $net]
            for {set depth 0} {$depth < 8 && ![llength $next]} {incr depth} {
                set wider {}
                foreach candidate $frontier {
                    if {$candidate eq $end} {
                        lappend next $end
                        continue
                    }
                    foreach iterm [net_loads $candidate] {
                        set inst [$iterm getInst]
                        set pin [[$iterm getMTerm] getName]
                        set master [[$inst getMaster] getName]
                        if {$pin eq "SI" && [regexp {^SDFH} $master]} {
                            lappend next $inst
                        } elseif {[regexp {^(BUF|INV)} $master]} {
                            lappend wider [[$inst findITerm Y] getNet]
                        }
                    }
                }
                set frontier $wider
            }
            if {[llength $next] != 1} {
                error "scan_check: chain $chain breaks or forks after $length flops"
            }
            if {[lindex $next 0] eq $end} {
                break
            }
            incr length
            set net [[[lindex $next 0] findITerm QN] getNet]
        }
        puts "scan_check: chain $chain holds $length flops"
        incr reached $length
    }
    if {$reached != $total} {
        error "scan_check: chains hold $reached of $total scan flops"
    }
}
