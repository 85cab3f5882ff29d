# =============================================================================
# scan_chain_list.tcl : scan chains traced through the routed netlist
# =============================================================================

# The driver of a scan path net, followed back through buffers and inverters,
# as {port NAME INVERSIONS}, {flop INSTANCE INVERSIONS} or
# {cell INSTANCE INVERSIONS} for any other driver. Empty for an undriven net.
proc scan_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set master [$driver getMaster]
        if {[$master findMTerm SI] ne "NULL"} {
            return [list flop $driver $inversions]
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINVDC)} [$master getName]]} {
            incr inversions
            set net [[$driver findITerm A] getNet]
        } else {
            return [list cell $driver $inversions]
        }
    }
    return {}
}

# Instance name as the netlist and the SDC give it, without the escapes of
# the database
proc plain_name {name} {
    return [string map {"\\" ""} $name]
}

proc scan_fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Traces chain n back from scan_out[n] to scan_in[n], checks that each chain
# stays on its clock and that every scan flip-flop is on a chain, and writes
# the list. chain_clocks holds the clock of each chain in chain order.
proc write_scan_chains {block chain_clocks path header} {
    set on_chain [dict create]
    set chains {}
    set chain 0
    foreach clock $chain_clocks {
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_out eq "NULL"} {
            scan_fail "the block has no port scan_out\[$chain\]"
        }

        # Back from scan_out, each flip-flop with the inversions behind it
        set source [scan_source [$scan_out getNet]]
        set out_inversions [lindex $source 2]
        set reversed {}
        while {[lindex $source 0] eq "flop"} {
            set inst [lindex $source 1]
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                scan_fail "chain $chain reaches [plain_name $name] a second time (chain [dict get $on_chain $name])"
            }
            dict set on_chain $name $chain
            set flop_clocks [lmap item [get_property [get_pins $name/CLK] clocks] {get_name $item}]
            if {$flop_clocks ne [list $clock]} {
                scan_fail "chain $chain should run on $clock, but [plain_name $name] is clocked by '$flop_clocks'"
            }
            set source [scan_source [[$inst findITerm SI] getNet]]
            lappend reversed [list $name [lindex $source 2]]
        }
        if {$source eq ""} {
            scan_fail "chain $chain breaks at an undriven net, [llength $reversed] flip-flops before scan_out\[$chain\]"
        }
        lassign $source kind object
        if {$kind eq "cell"} {
            scan_fail "chain $chain passes through [plain_name [$object getName]] ([[$object getMaster] getName]), neither a buffer nor an inverter"
        }
        if {$object ne "scan_in\[$chain\]"} {
            scan_fail "chain $chain starts at port $object, not at scan_in\[$chain\]"
        }
        if {![llength $reversed]} {
            scan_fail "chain $chain holds no flip-flop"
        }

        # Forward, with the polarity at each SI pin against scan_in
        set parity 0
        set flops {}
        foreach item [lreverse $reversed] {
            lassign $item name inversions
            set parity [expr {($parity + $inversions) % 2}]
            lappend flops [list $name [expr {$parity ? "-" : "+"}]]
            set parity [expr {($parity + 1) % 2}]
        }
        set parity [expr {($parity + $out_inversions) % 2}]
        lappend chains [list $chain $clock $parity $flops]
        incr chain
    }

    # Every scan flip-flop on a chain, but for spares whose inputs are tied
    # to their cluster's tie net
    global spare_prefix
    set missing {}
    set tied 0
    foreach inst [$block getInsts] {
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [dict exists $on_chain [$inst getName]]} {
            continue
        }
        if {[$scan_in getNet] ne "NULL" && [string match ${spare_prefix}*_low [[$scan_in getNet] getName]]} {
            incr tied
        } else {
            lappend missing [$inst getName]
        }
    }
    if {[llength $missing]} {
        scan_fail "[llength $missing] scan flip-flops are on no chain, first [plain_name [lindex $missing 0]]"
    }

    set handle [open $path w]
    puts $handle $header
    puts $handle "#"
    puts $handle "# The ASAP7 scan flip-flops have only an inverting output (QN), so every"
    puts $handle "# flip-flop inverts the shifted data, and a chain without inverters inverts"
    puts $handle "# when its length is odd. The polarity column gives the data at each SI pin"
    puts $handle "# against the bit applied at scan_in (+ equal, - inverted), buffers and"
    puts $handle "# inverters on the chain included. Flip-flops are listed in shift order,"
    puts $handle "# from scan_in to scan_out, as position, polarity and instance name (as"
    puts $handle "# in the SDC, without the escape of the Verilog netlist). $tied spare"
    puts $handle "# flip-flops, with their inputs tied, are on no chain."
    foreach item $chains {
        lassign $item chain clock parity flops
        puts $handle ""
        puts $handle [format "chain %d length %d scan_in scan_in\[%d\] scan_out scan_out\[%d\] clock %s inverting %s" \
            $chain [llength $flops] $chain $chain $clock [expr {$parity ? "yes" : "no"}]]
        set position 0
        foreach flop $flops {
            lassign $flop name polarity
            puts $handle [format "%6d %s %s" [incr position] $polarity [plain_name $name]]
        }
        puts [format "scan chain %d: %5d flip-flops, %-4s scan_in\[%d\] to scan_out\[%d\], inverting %s" \
            $chain [llength $flops] $clock $chain $chain [expr {$parity ? "yes" : "no"}]]
    }
    close $handle
    puts "scan chains: [dict size $on_chain] flip-flops on [llength $chains] chains, none left out"
}
