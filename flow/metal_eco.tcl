# =============================================================================
# metal_eco.tcl : metal-only change on the spare cells of a routed block
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

set start_db   $::env(START_DB)
set start_spef $::env(START_SPEF)
set changes    $::env(CHANGES)
file mkdir $build_dir

# -----------------------------------------------------------------------------
# Corners, modes and the routed database the change starts from
# -----------------------------------------------------------------------------

source flow/corners.tcl
read_db $start_db

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
set scenes [define_scenes]

source $platform_dir/setRC.tcl
read_parasitics $start_spef

set block [ord::get_db_block]
set eco_wns_floor_ps  25.0
set eco_hold_floor_ps 8.0

# -----------------------------------------------------------------------------
# Recipes
# -----------------------------------------------------------------------------

# The spare kinds that rebuild each function. A two-cell recipe drives its
# first cell's output into the second's input A on a new net.
set recipes {
    {^INV}    {inv}
    {^BUF}    {buf}
    {^HB}     {buf}
    {^NAND2}  {nand2}
    {^NOR2}   {nor2}
    {^AND2}   {nand2 inv}
    {^OR2}    {nor2 inv}
    {^AOI21}  {aoi21}
    {^OAI22}  {oai22}
    {^XOR2}   {xor2}
    {^XNOR2}  {xor2 inv}
    {^SDFH}   {sdff}
    {^ICG}    {icg}
}

proc recipe_of {master} {
    global recipes
    foreach {pattern kinds} $recipes {
        if {[regexp $pattern $master]} {
            return $kinds
        }
    }
    error "no spare recipe rebuilds a $master"
}

# -----------------------------------------------------------------------------
# Spares, clusters and distances
# -----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A spare is free while every input sits on its cluster's tie net and no
# output drives a net
set free_spares [dict create]
set tie_nets    [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(c\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> cluster kind]} {
        continue
    }
    if {$kind eq "tielo"} {
        dict set tie_nets $cluster [[$inst findITerm L] getNet]
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${spare_prefix}${cluster}_low")} {
            set free 0
        }
    }
    if {$free && $kind ni {tielo tiehi}} {
        dict lappend free_spares $kind $inst
    }
}

proc take_spare {kind near} {
    global free_spares
    set best ""
    foreach inst [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
        if {$best eq "" || [distance $inst $near] < [distance $best $near]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no free spare $kind is left"
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
    return $best
}

proc cluster_of {inst} {
    global spare_prefix
    regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster
    return $cluster
}

# -----------------------------------------------------------------------------
# Slack through a change
# -----------------------------------------------------------------------------

# Worst setup slack at the slow corner and hold slack at the fast corner of
# the paths through the data nets of a change and, for a clock gate, of the
# paths into and out of the registers it clocks
proc change_slacks {data_nets gated_net} {
    set through {}
    foreach name $data_nets {
        lappend through [get_nets $name]
    }
    set setup 1e30
    set hold  1e30
    foreach net $through {
        foreach {scene side} {func_slow max func_fast min} {
            foreach path [find_timing_paths -scenes $scene -path_delay $side -through $net -group_path_count 1] {
                set slack [get_property $path slack]
                if {$side eq "max"} {
                    set setup [expr {min($setup, $slack)}]
                } else {
                    set hold [expr {min($hold, $slack)}]
                }
            }
        }
    }
    if {$gated_net ne ""} {
        set registers [get_cells -of_objects [get_pins -of_objects [get_nets $gated_net] -filter "direction == input"]]
        foreach {scene side} {func_slow max func_fast min} {
            foreach selection [list [list -to $registers] [list -from $registers]] {
                foreach path [find_timing_paths -scenes $scene -path_delay $side {*}$selection -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$side eq "max"} {
                        set setup [expr {min($setup, $slack)}]
                    } else {
                        set hold [expr {min($hold, $slack)}]
                    }
                }
            }
        }
    }
    return [list $setup $hold]
}

proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# Every step of a net's wire with its layer and point, to tell whether the
# router changed it
proc wire_steps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        lappend steps $op [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend steps {*}[$decoder getPoint]
        }
    }
    return $steps
}

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

# A rebuild line names a cell whose function spares take over. The other
# forms change function: take renames a named free spare, net makes a net,
# connect and cut join and free pins, splice puts a scan flip-flop into a
# chain ahead of a cell, and tieoff leaves a cell in place with its inputs
# on the nearest tie net and its outputs open. They are applied in the order
# of the list.
set handle [open $changes]
set plan {}
set edits {}
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set form [lindex $words 0]
    set arity [dict create rebuild 2 take 3 net 2 connect 4 cut 3 splice 3 tieoff 2]
    if {![dict exists $arity $form] || [llength $words] != [dict get $arity $form]} {
        error "cannot read the change '$line'"
    }
    if {$form ne "rebuild"} {
        lappend edits $words
        continue
    }
    set name [lindex $words 1]
    set old [$block findInst $name]
    if {$old eq "NULL"} {
        error "no instance $name in the start database"
    }
    set master [[$old getMaster] getName]
    set spares {}
    foreach kind [recipe_of $master] {
        lappend spares [take_spare $kind $old]
    }

    set data_nets {}
    set gated_net ""
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] ne "CLOCK"} {
            lappend data_nets [$net getName]
        } elseif {[$iterm isOutputSignal]} {
            set gated_net [$net getName]
        }
    }
    lappend plan [dict create old $old name $name master $master spares $spares \
        spare_names [lmap spare $spares {$spare getName}] \
        data_nets $data_nets gated_net $gated_net before [change_slacks $data_nets $gated_net]]
}
close $handle
puts "metal ECO: [llength $plan] changes from $changes"

# -----------------------------------------------------------------------------
# Reconnection
# -----------------------------------------------------------------------------

global_route -start_incremental

# Dont-touch flags are lifted for the edit and set back after it
set locked [dict create]
proc unlock {object} {
    global locked
    if {![dict exists $locked $object]} {
        dict set locked $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
}

set touched [dict create]
set links   [dict create]
set index 0
foreach change $plan {
    set old    [dict get $change old]
    set spares [dict get $change spares]
    set tie    [dict get $tie_nets [cluster_of [lindex $spares 0]]]
    unlock $old
    unlock $tie
    dict set touched [$tie getName] $tie

    # Spares leave their tie nets
    foreach spare $spares {
        unlock $spare
        set low [dict get $tie_nets [cluster_of $spare]]
        unlock $low
        dict set touched [$low getName] $low
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $low} {
                $iterm disconnect
            }
        }
    }

    # Pins of the replaced cell move to the spares by name. In a two-cell
    # recipe the output goes to the second cell, and a new net joins the two.
    set first [lindex $spares 0]
    set last  [lindex $spares end]
    set link  ""
    if {[llength $spares] == 2} {
        set link [odb::dbNet_create $block "eco_[dict get $change master]_$index"]
        foreach iterm [$first getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $link
            }
        }
        [$last findITerm A] connect $link
        dict set touched [$link getName] $link
        dict set links $index [$link getName]
    }
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set target [expr {[$iterm isOutputSignal] ? $last : $first}]
        if {[$target findITerm $pin] eq "NULL"} {
            error "[[$target getMaster] getName] has no pin $pin of [dict get $change master]"
        }
        unlock $net
        dict set touched [$net getName] $net
        $iterm disconnect
        [$target findITerm $pin] connect $net
    }

    # The replaced cell stays in place as a tied-off cell with open outputs
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $tie
        }
    }

    # A rebuilt register swaps names with its spare, so that the register
    # keeps its name for the comparison with the RTL, and the replaced cell
    # takes the spare's name and is fixed like a spare
    if {[dict get $change master] ne "" && [lindex [recipe_of [dict get $change master]] 0] eq "sdff"} {
        set spare_name [$first getName]
        $first rename "${spare_name}_taken"
        $old rename $spare_name
        $old setPlacementStatus FIRM
        $first rename [dict get $change name]
    }
    incr index
}

# -----------------------------------------------------------------------------
# Changes of function
# -----------------------------------------------------------------------------

proc find_cell {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc touch {net} {
    global touched
    unlock $net
    dict set touched [$net getName] $net
}

# The first output pin of a cell, and its net, made if the output is open
proc output_net {inst} {
    global block
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_out"]
                $iterm connect $net
            }
            return [list $iterm $net]
        }
    }
    error "[$inst getName] has no output"
}

proc nearest_tie {inst} {
    global tie_nets
    set best ""
    dict for {cluster net} $tie_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set span [distance $inst [$iterm getInst]]
                if {$best eq "" || $span < [lindex $best 0]} {
                    set best [list $span $net]
                }
            }
        }
    }
    return [lindex $best 1]
}

set taken        [dict create]
set new_nets     [dict create]
set removed_nets {}
set cut_inputs [dict create]
# New nets first, so that a connect may name a net declared further down
set edits [concat [lsearch -all -inline -index 0 $edits net] [lsearch -all -inline -not -index 0 $edits net]]
foreach words $edits {
    lassign $words form first second third
    switch $form {
        take {
            set spare [find_cell $first]
            set kind ""
            regexp "^${spare_prefix}(c\\d+)_(\[a-z0-9\]+)_\\d+\$" $first -> cluster kind
            if {$kind eq "" || ![dict exists $free_spares $kind] || [lsearch -exact [dict get $free_spares $kind] $spare] < 0} {
                error "$first is not a free spare"
            }
            if {[$block findInst $second] ne "NULL"} {
                error "an instance $second exists already"
            }
            # Extraction names a net's nodes after the net, so a cell that
            # shares a net's name leaves that net without parasitics
            if {[$block findNet $second] ne "NULL"} {
                error "$second is the name of a net"
            }
            dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
            unlock $spare
            set low [dict get $tie_nets $cluster]
            touch $low
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq $low} {
                    $iterm disconnect
                }
            }
            $spare rename $second
            dict set taken $second [dict create spare $first master [[$spare getMaster] getName]]
        }
        net {
            if {[$block findNet $first] ne "NULL"} {
                error "a net $first exists already"
            }
            set net [odb::dbNet_create $block $first]
            dict set new_nets $first $net
            touch $net
        }
        connect {
            set inst [find_cell $first]
            set iterm [find_pin $inst $second]
            set net [$block findNet $third]
            if {$net eq "NULL"} {
                error "no net $third; a new net needs a net line first"
            }
            if {[$iterm getNet] ne "NULL"} {
                error "$first/$second is on [[$iterm getNet] getName]; cut it first"
            }
            unlock $inst
            touch $net
            $iterm connect $net
            dict unset cut_inputs "$first/$second"
        }
        cut {
            set inst [find_cell $first]
            set iterm [find_pin $inst $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "$first/$second is not connected"
            }
            unlock $inst
            touch $net
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                dict set cut_inputs "$first/$second" $iterm
            }
        }
        splice {
            set flop [find_cell $first]
            set next [find_cell $second]
            set flop_in [find_pin $flop SI]
            set next_in [find_pin $next SI]
            if {[$flop_in getNet] ne "NULL"} {
                error "$first/SI is connected already"
            }
            set chain [$next_in getNet]
            if {$chain eq "NULL"} {
                error "$second/SI is not on a chain"
            }
            lassign [output_net $flop] flop_out flop_net
            unlock $flop
            unlock $next
            touch $chain
            touch $flop_net
            $next_in disconnect
            $flop_in connect $chain
            $next_in connect $flop_net
        }
        tieoff {
            set inst [find_cell $first]
            set tie [nearest_tie $inst]
            unlock $inst
            touch $tie
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    touch $net
                    $iterm disconnect
                }
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                    dict unset cut_inputs "$first/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}

# A net that the change leaves without pins goes
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict unset locked $net
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend removed_nets $name
    }
}

# Every input of a taken spare and every cut input is on a net again, and
# every new net has one driver and a load
set open_pins [dict keys $cut_inputs]
dict for {name record} $taken {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "$name/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    error "inputs left open: [join $open_pins { }]"
}
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "new net $name has $drivers drivers and $loads loads"
    }
}
if {[llength $edits] > 0} {
    puts "metal ECO: [llength $edits] edits, [dict size $taken] spares taken, [dict size $new_nets] new nets"
}

# Lengths before the touched wires go
set length_before [dict create]
dict for {name net} $touched {
    dict set length_before $name [wire_length $net]
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal ECO: [dict size $touched] nets to route"

# Wires of the nets the change leaves alone, to find those that the router
# moves beside the changed ones
set wires_others [dict create]
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        dict set wires_others [$net getName] [wire_steps $net]
    }
}

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route of the changed nets
# -----------------------------------------------------------------------------

source flow/route_violations.tcl
file delete -force $build_dir/metal_eco_drc.rpt
tee -variable route_log [list detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -output_drc $build_dir/metal_eco_drc.rpt \
    -verbose 1]
set drc_count [route_violations $build_dir/metal_eco_drc.rpt $route_log]
puts "detailed route: $drc_count violations"
if {$drc_count > 0} {
    write_db $build_dir/metal_eco_failed.odb
    puts "METAL ECO STOPPED: detailed routing leaves $drc_count violations"
    exit 1
}

set moved_nets {}
dict for {name steps} $wires_others {
    if {[wire_steps [$block findNet $name]] ne $steps} {
        lappend moved_nets $name
    }
}
puts "metal ECO: the router moved [llength $moved_nets] other nets: [join $moved_nets { }]"

dict for {object flag} $locked {
    $object setDoNotTouch $flag
}

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

write_db  $build_dir/5_finish.odb
write_def $build_dir/5_finish.def
write_verilog $build_dir/5_finish.v
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_finish.spef
read_parasitics $build_dir/5_finish.spef
report_slacks $scenes

# A slack left at 1e30 has no timed path, as on a net that only crosses
# from hclk under a maximum delay, which has no hold check
proc slack_text {slack} {
    return [expr {$slack >= 1e29 ? "none" : [format %.1f $slack]}]
}

set report [open $build_dir/metal_eco.rpt w]
if {[llength $plan] > 0} {
    puts $report [format "%-4s %-44s %-20s %-34s %8s %8s %8s %8s %8s %8s" \
        # cell master spares distance wire setup0 setup1 hold0 hold1]
    puts $report [format "%-4s %-44s %-20s %-34s %8s %8s %8s %8s %8s %8s" \
        "" "" "" "" um um ps ps ps ps]
}
set index 0
foreach change $plan {
    set spares [dict get $change spares]
    set far 0
    foreach spare $spares {
        set far [expr {max($far, [distance [dict get $change old] $spare])}]
    }
    set nets [dict get $change data_nets]
    if {[dict get $change gated_net] ne ""} {
        lappend nets [dict get $change gated_net]
    }
    if {[dict exists $links $index]} {
        lappend nets [dict get $links $index]
        dict set length_before [dict get $links $index] 0
    }
    set added 0
    foreach name $nets {
        set net [$block findNet $name]
        set added [expr {$added + [wire_length $net] - [dict get $length_before $name]}]
    }
    lassign [dict get $change before] setup_before hold_before
    lassign [change_slacks [dict get $change data_nets] [dict get $change gated_net]] setup_after hold_after
    puts $report [format "%-4d %-44s %-20s %-34s %8.1f %8.1f %8s %8s %8s %8s" \
        $index [dict get $change name] [dict get $change master] \
        [join [dict get $change spare_names] +] \
        [ord::dbu_to_microns $far] [ord::dbu_to_microns $added] \
        [slack_text $setup_before] [slack_text $setup_after] [slack_text $hold_before] [slack_text $hold_after]]
    incr index
}

# Each taken spare: how far it reaches to the other pins of its nets, the
# wire added on them, and the slack through its output
if {[dict size $taken] > 0} {
    puts $report ""
    puts $report [format "%-40s %-22s %-26s %8s %8s %8s %8s" name master spare reach wire setup hold]
    puts $report [format "%-40s %-22s %-26s %8s %8s %8s %8s" "" "" "" um um ps ps]
}
dict for {name record} $taken {
    set inst [$block findInst $name]
    set far 0
    set added 0
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$net getName]
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set far [expr {max($far, [distance $inst [$other getInst]])}]
            }
        }
        set before [expr {[dict exists $length_before [$net getName]] ? [dict get $length_before [$net getName]] : 0}]
        set added [expr {$added + [wire_length $net] - $before}]
    }
    lassign [change_slacks [list $output] ""] setup hold
    puts $report [format "%-40s %-22s %-26s %8.1f %8.1f %8s %8s" $name [dict get $record master] \
        [dict get $record spare] [ord::dbu_to_microns $far] [ord::dbu_to_microns $added] [slack_text $setup] [slack_text $hold]]
}
puts $report ""
puts $report "nets rerouted [dict size $touched]"

# Used spares and rerouted nets, for the picture of the change
set handle [open $build_dir/metal_eco_changed.txt w]
foreach change $plan {
    foreach name [dict get $change spare_names] {
        puts $handle "cell $name"
    }
}
foreach name [dict keys $taken] {
    puts $handle "cell $name"
}
foreach name [lsort [concat [dict keys $touched] $moved_nets]] {
    puts $handle "net $name"
}
close $handle
puts $report "nets removed [llength $removed_nets] [join $removed_nets { }]"
puts $report "nets moved beside them [llength $moved_nets] [join $moved_nets { }]"
puts $report "spares taken [dict size $taken]"
close $report

set failures {}
lassign [slack_summary func_slow max] setup_wns
if {$setup_wns < $eco_wns_floor_ps} {
    lappend failures [format "setup WNS %.1f ps at the slow corner is below %.1f ps" $setup_wns $eco_wns_floor_ps]
}
foreach scene {func_fast shift_fast} {
    lassign [slack_summary $scene min] hold_wns
    if {$hold_wns < $eco_hold_floor_ps} {
        lappend failures [format "hold WNS %.1f ps in %s is below %.1f ps" $hold_wns $scene $eco_hold_floor_ps]
    }
}
foreach failure $failures {
    puts "METAL ECO FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "metal ECO: all stage checks passed"
