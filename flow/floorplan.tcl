# =============================================================================
# floorplan.tcl : outline, pins, macros, power grid, scan swap
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# -----------------------------------------------------------------------------
# Kit, netlist and constraints
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $liberty_files {
    read_liberty $lib
}

read_verilog $netlist
link_design $top
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set notch_x [expr {$notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set margin  $core_margin

if {$footprint eq "rect"} {
    initialize_floorplan \
        -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
} else {
    initialize_floorplan \
        -site $site \
        -die_area [list \
            0                     0 \
            $die_width            0 \
            $die_width            $die_height \
            $notch_x              $die_height \
            $notch_x              $notch_y \
            0                     $notch_y] \
        -core_area [list \
            $margin                          $margin \
            [expr {$die_width - $margin}]    $margin \
            [expr {$die_width - $margin}]    [expr {$die_height - $margin}] \
            [expr {$notch_x + $margin}]      [expr {$die_height - $margin}] \
            [expr {$notch_x + $margin}]      [expr {$notch_y - $margin}] \
            $margin                          [expr {$notch_y - $margin}]]
}

source $platform_dir/openRoad/make_tracks.tcl

# The die polygon already leaves the notch without rows. The blockages keep the
# placer and both routers out of it as well, on every layer. They stand back
# from the notch edges so that the stream pins there keep their spacing.
if {$footprint ne "rect"} {
    set clearance 0.2
    odb::dbBlockage_create $block 0 [ord::microns_to_dbu $notch_y] \
        [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $die_height]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        odb::dbObstruction_create $block $layer \
            0 [ord::microns_to_dbu [expr {$notch_y + $clearance}]] \
            [ord::microns_to_dbu [expr {$notch_x - $clearance}]] [ord::microns_to_dbu $die_height]
    }
}

# -----------------------------------------------------------------------------
# Macro row
# -----------------------------------------------------------------------------

# Symbol store pairs next to capture, filter-state pairs at the east edge
set symstore {}
set fstate   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {[string match *u_symstore* $name]} {
        lappend symstore $name
    } elseif {[string match *u_fstate* $name]} {
        lappend fstate $name
    } else {
        error "macro $name belongs to neither the symbol store nor the filter state"
    }
}
if {[llength $symstore] != 4 || [llength $fstate] != 4} {
    error "expected 4 + 4 macros, found [llength $symstore] + [llength $fstate]"
}
set macro_order [concat [lsort -dictionary $symstore] [lsort -dictionary $fstate]]

# Each pair faces its pins (west edge in R0) into a shared channel
set macro_width  [ord::dbu_to_microns [[[$block findInst [lindex $macro_order 0]] getMaster] getWidth]]
set macro_y      [expr {ceil($margin / 0.048) * 0.048}]
set x            $macro_row_x
set pair_gaps    {}
set index        0
foreach name $macro_order {
    if {$index % 2 == 0} {
        if {$index > 0} {
            lappend pair_gaps [list $x [expr {$x + $macro_pair_gap}]]
            set x [expr {$x + $macro_pair_gap}]
        }
        set orientation MY
    } else {
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "macro %-48s %-2s %8.3f %8.3f" $name $orientation $x $macro_y]
    set x [expr {$x + $macro_width}]
    if {$index % 2 == 0} {
        set x [expr {$x + $macro_channel}]
    }
    incr index
}
if {$x > $die_width - $margin} {
    error "macro row ends at $x, past the core edge"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc snap_to_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Stream pins in antenna order: handshake first, then lanes of antennas 0 to
# 3, bit 0 first
set sym_ports [list sym_tvalid sym_tready sym_tlast]
for {set bit 0} {$bit < 13} {incr bit} {
    lappend sym_ports "sym_tuser\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend sym_ports "sym_tdata\[$bit\]"
}
set est_ports [list est_tvalid est_tready est_tlast "est_tuser\[0\]" "est_tuser\[1\]"]
for {set bit 0} {$bit < 128} {incr bit} {
    lappend est_ports "est_tdata\[$bit\]"
}

if {$footprint eq "rect"} {
    # Both streams enter on the west edge, the handshakes nearest its middle,
    # the symbols northward and the estimates southward
    set pin_length 0.084
    set position [expr {$stream_pin_middle + $pin_corner_gap / 2}]
    foreach port $sym_ports {
        place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size [list $pin_length 0.024] \
            -location [list [expr {$pin_length / 2}] [snap_to_track $position 0.012 0.048]]
        set position [expr {$position + $pin_pitch_stream}]
    }
    set position [expr {$stream_pin_middle - $pin_corner_gap / 2}]
    foreach port $est_ports {
        place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size [list $pin_length 0.024] \
            -location [list [expr {$pin_length / 2}] [snap_to_track $position 0.012 0.048]]
        set position [expr {$position - $pin_pitch_stream}]
    }
} else {
    # Streams enter on the notch edges, from the inner corner. The pins reach
    # 0.6 um into the die, past the first routing cell under the
    # notch edge, which the notch blockage leaves without capacity. The router
    # counts the notch itself as an obstruction, so a pin that meets the notch
    # edge breaks the end-of-line spacing of M4 and M5 (0.04 um, keep-out
    # 0.048 um). The pins therefore start 0.1 um inside the edge.
    set pin_depth 0.6
    set pin_inset 0.1
    set position [expr {$notch_x - $pin_corner_gap}]
    foreach port $sym_ports {
        place_pin -pin_name $port -layer $pin_layer_vertical -pin_size [list 0.024 $pin_depth] \
            -location [list [snap_to_track $position 0.012 0.048] [expr {$notch_y - $pin_inset - $pin_depth / 2}]]
        set position [expr {$position - $pin_pitch_stream}]
    }

    set position [expr {$notch_y + $pin_corner_gap}]
    foreach port $est_ports {
        place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size [list $pin_depth 0.024] \
            -location [list [expr {$notch_x + $pin_inset + $pin_depth / 2}] [snap_to_track $position 0.012 0.048]]
        set position [expr {$position + $pin_pitch_stream}]
    }
}

# Reports at the north end of the east edge, AHB below them
set rpt_low [expr {$die_height - 42.0}]
set_io_pin_constraint -pin_names [get_ports {rpt_tdata* rpt_tlast rpt_tvalid}] \
    -region right:$rpt_low-[expr {$die_height - $pin_corner_gap}]

# rpt_tready starts the pipe_en tree, whose root lies south-west of the
# report pins, so it takes the southern end of their range
set pin_length 0.084
place_pin -pin_name rpt_tready -layer $pin_layer_horizontal -pin_size [list $pin_length 0.024] \
    -location [list [expr {$die_width - $pin_length / 2}] [snap_to_track $rpt_low 0.012 0.048]]

set_io_pin_constraint -pin_names [get_ports h*] \
    -region right:$pin_corner_gap-[expr {$rpt_low - 2.0}]

# Clock, reset and scan pins in the gaps between the macro pairs. The pin
# placer may centre a pin on the end of its region, so each region stands
# 0.1 um clear of the macros.
set gap_inset 0.1
foreach gap $pair_gaps pins $gap_pins {
    lassign $gap low high
    set_io_pin_constraint -pin_names [get_ports $pins] \
        -region bottom:[expr {$low + $gap_inset}]-[expr {$high - $gap_inset}]
}

if {$footprint eq "rect"} {
    # The core reset leaves on the north edge, between the stream pins on the
    # west edge and the report pins on the east edge
    place_pin -pin_name rst_n -layer $pin_layer_vertical -pin_size [list 0.024 $pin_length] \
        -location [list [snap_to_track $reset_pin_x 0.012 0.048] [expr {$die_height - $pin_length / 2}]]
}

# The released abstract fixes the footprint. The pin placer's choice within
# these regions follows the netlist, so once an abstract is released every
# pin that the placer would place stands where the abstract has it.
if {$pin_abstract ne "" && ![file exists $pin_abstract]} {
    error "the pin abstract $pin_abstract does not exist"
}
if {$pin_abstract ne ""} {
    set released_abstract $pin_abstract
    set handle [open $released_abstract]
    set port ""
    set layer ""
    set released [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*PIN (\S+)} $line -> port]} {
            set layer ""
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        } elseif {$port ne "" && $layer ne "" && ![dict exists $released $port] &&
                  [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict set released $port [list $layer $x1 $y1 $x2 $y2]
        }
    }
    close $handle

    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0 &&
            [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
            continue
        }
        if {![dict exists $released $port]} {
            error "port $port has no pin in the released abstract $released_abstract"
        }
        lassign [dict get $released $port] layer x1 y1 x2 y2
        place_pin -pin_name $port -layer $layer -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Occupied stretches of each row: macros with their halo, taps and end caps
# The tap cell step cut the rows at the macros, so one level holds several
set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set row_levels [lsort -integer [dict keys $rows]]
set first_row  [lindex [dict get $rows [lindex $row_levels 0]] 0]
set row_height [[$first_row getBBox] dy]
set site_width [[$first_row getSite] getWidth]
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set grow_x [expr {[[$inst getMaster] isBlock] ? $halo_x : 0}]
    set grow_y [expr {[[$inst getMaster] isBlock] ? $halo_y : 0}]
    foreach row_y $row_levels {
        if {$row_y + $row_height > [$box yMin] - $grow_y && $row_y < [$box yMax] + $grow_y} {
            dict lappend occupied $row_y [list [expr {[$box xMin] - $grow_x}] [expr {[$box xMax] + $grow_x}]]
        }
    }
}

# First free site at or after x in a row, for a cell of the given width,
# before the limit; -1 if none
proc free_site {row x width limit} {
    global occupied site_width
    set row_box [$row getBBox]
    set row_y   [$row_box yMin]
    set origin  [$row_box xMin]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        if {$x < $origin || $x + $width > [$row_box xMax] || $x + $width > $limit} {
            return -1
        }
        foreach span [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}] {
            lassign $span low high
            if {$x < $high && $low < $x + $width} {
                set x [expr {$origin + int(ceil(double($high - $origin) / $site_width)) * $site_width}]
                set moved 1
            }
        }
    }
    return $x
}

# A cluster fills rows of spare_row_width from the row at its centre, then
# the rows above and below in turn. Its cells are fixed, their inputs tied
# to the cluster's TIELO and their outputs left open.
proc place_cluster {cluster x y} {
    global block rows row_levels row_height spare_cells spare_row_width spare_prefix occupied
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set half     [ord::microns_to_dbu [expr {$spare_row_width / 2.0}]]
    set pending {}
    foreach {kind master count} $spare_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend pending [list ${spare_prefix}${cluster}_${kind}_$copy $master]
        }
    }

    set nearest 0
    foreach row_y $row_levels {
        if {$row_y + $row_height <= $centre_y} {
            incr nearest
        }
    }
    set order {}
    for {set step 0} {$step < 12} {incr step} {
        lappend order [expr {$nearest + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    }

    set placed {}
    foreach index $order {
        if {$index < 0 || $index >= [llength $row_levels] || [llength $pending] == 0} {
            continue
        }
        set row_y [lindex $row_levels $index]
        foreach row [dict get $rows $row_y] {
            set x [expr {$centre_x - $half}]
            while {[llength $pending] > 0} {
                lassign [lindex $pending 0] name master_name
                set master [[ord::get_db] findMaster $master_name]
                set x [free_site $row $x [$master getWidth] [expr {$centre_x + $half}]]
                if {$x < 0} {
                    break
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                dict lappend occupied $row_y [list $x [expr {$x + [$master getWidth]}]]
                lappend placed $inst
                set x [expr {$x + [$master getWidth]}]
                set pending [lrange $pending 1 end]
            }
        }
    }
    if {[llength $pending] > 0} {
        foreach inst $placed {
            set box [$inst getBBox]
            set spans [dict get $occupied [$box yMin]]
            dict set occupied [$box yMin] [lsearch -all -inline -not -exact $spans [list [$box xMin] [$box xMax]]]
            odb::dbInst_destroy $inst
        }
        return 0
    }

    set low [odb::dbNet_create $block ${spare_prefix}${cluster}_low]
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        if {[string match *_tielo_* [$inst getName]]} {
            [$inst findITerm L] connect $low
        }
    }
    $low setDoNotTouch 1
    return 1
}

# Sites: a staggered lattice over the region west of the macro row and over
# the strip north of it, each lattice fitted to its own region so that its
# edges are reached too, a column in each macro pin channel and in the strip
# east of the macro row, and one at the inner notch corner, where capture
# meets the stream pins
set core [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top   [ord::dbu_to_microns [$core yMax]]

set macro_edges {}
foreach name $macro_order {
    set box [[$block findInst $name] getBBox]
    lappend macro_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set macro_box    [[$block findInst [lindex $macro_order 0]] getBBox]
set macro_bottom [ord::dbu_to_microns [$macro_box yMin]]
set macro_top    [ord::dbu_to_microns [$macro_box yMax]]

if {$footprint eq "rect"} {
    set regions [list \
        [list $core_x [expr {[lindex $macro_edges 0] - $macro_halo_x}] $core_y [expr {$macro_top + $macro_halo_y}]] \
        [list $core_x $core_right [expr {$macro_top + $macro_halo_y}] $core_top]]
} else {
    set regions [list \
        [list $core_x [expr {[lindex $macro_edges 0] - $macro_halo_x}] $core_y [expr {$notch_y - $margin}]] \
        [list [expr {$notch_x + $margin}] $core_right [expr {$macro_top + $macro_halo_y}] $core_top]]
}
set sites {}
foreach region $regions {
    lassign $region left right bottom top
    for {set line 0} {$bottom + ($line + 0.5) * $spare_pitch_y < $top} {incr line} {
        set y [expr {$bottom + ($line + 0.5) * $spare_pitch_y}]
        for {set x [expr {$left + ($line % 2 ? 0.75 : 0.25) * $spare_pitch_x}]} {$x < $right} \
            {set x [expr {$x + $spare_pitch_x}]} {
            lappend sites $x $y
        }
    }
}

lappend macro_edges $core_right
set previous_right [lindex $macro_edges 1]
foreach {left right} [lrange $macro_edges 2 end] {
    set gap [expr {$left - $previous_right - 2 * $macro_halo_x}]
    if {$gap >= $spare_row_width} {
        foreach offset $spare_channel_rows {
            lappend sites [expr {($previous_right + $left) / 2.0}] [expr {$macro_bottom + $offset}]
        }
    }
    set previous_right $right
}

if {$footprint ne "rect"} {
    lappend sites [expr {$notch_x + $margin - $spare_row_width / 2.0 - 0.5}] [expr {$notch_y - $margin - 1.5}]
}

set clusters 0
foreach {x y} $sites {
    if {[place_cluster [format c%02d $clusters] $x $y]} {
        puts [format "spare cluster c%02d at %7.2f %7.2f" $clusters $x $y]
        incr clusters
    }
}
puts "spare clusters: $clusters of [expr {[llength $sites] / 2}] sites"

# Spare gates are kept out of every repair. Flip-flops and clock gates stay
# free, since the tree builder stops on a dont-touch register.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] &&
        ![string match {SDF*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer_top
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $pdn_top_width -pitch $pdn_top_pitch -offset 2.5
add_pdn_stripe -grid core -layer M9 -width $pdn_top_width -pitch $pdn_top_pitch -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts at the default pitch break the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $pdn_m5_width -pitch $pdn_sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Scan flip-flop swap
# -----------------------------------------------------------------------------

# Synchronizer stages keep their asynchronous-reset flops, which have no scan twin
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops"
global_connect

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------

report_design_area

# Utilization of the core by cells and macros at this stage, from which the
# outline is sized
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $notch_width * $notch_height}]
file mkdir $build_dir
set handle [open $build_dir/1_floorplan_area.rpt w]
puts $handle [format "cells %.1f macros %.1f core %.1f utilization %.2f" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $build_dir/1_floorplan_area.rpt]

write_db $build_dir/1_floorplan.odb
