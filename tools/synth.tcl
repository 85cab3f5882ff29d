# =============================================================================
# synth.tcl : gatesyn synthesis of ncm at the slow corner
# =============================================================================

# The word "units" keeps the unit modules, for the cell count by unit
lassign $argv out_dir file_list mode

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The speed grade's settings give the Vt flavours, the SLVT cap and, through
# the constraints, the period
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]
source flow/settings_$grade.tcl

set cell_libs {}
foreach flavour $synth_flavours {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}

# Every flip-flop outside the synchronizers becomes an SDFH scan flop in
# the floorplan, so cells with no such twin are barred. The synchronizers'
# asynchronous-reset flop (DFFASRHQN) stays allowed, as they are not scanned.
set no_scan_twin {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF*}
read_liberty -dont_use $no_scan_twin {*}$cell_libs

# Macros last, since the first library sets the units
set macro_libs [list $lib_dir/fakeram_256x128.lib]
read_liberty {*}$macro_libs

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set channel [open $file_list]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel

read_rtl -top ncm {*}$rtl_files

set units {
    ncm_capture ncm_symstore ncm_rsgen ncm_seq ncm_regs ncm_ahb ncm_enable ncm_fstate
    ncm_dirgen ncm_rotator ncm_tfilter ncm_power ncm_divider ncm_report
}
if {$mode eq "units"} {
    set_keep_hierarchy -in_place $units
}

# Registers keep their names, polarity and constant or equal twins, so that
# the netlist pairs one to one with the RTL in sign-off's checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir flow constraints/func.sdc

# The RTL's clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------

file mkdir $out_dir/reports

# Library list for the equivalence job
set channel [open $out_dir/liberty.txt w]
puts $channel [join [concat $cell_libs $macro_libs] "\n"]
close $channel

if {$mode eq "units"} {
    synthesize
    report_cell_usage > $out_dir/reports/cells_by_unit.rpt
    exit
}

synthesize -stages $out_dir/stages

report_results                  > $out_dir/reports/results.rpt
report_cell_usage -flat         > $out_dir/reports/cells.rpt
report_design_area              > $out_dir/reports/area.rpt
report_wns                      > $out_dir/reports/wns.rpt
report_tns                      > $out_dir/reports/tns.rpt
report_checks -path_count 20    > $out_dir/reports/setup.rpt
report_checks -path_delay min   > $out_dir/reports/hold.rpt
report_checks -from [get_ports rpt_tready] -path_count 5 > $out_dir/reports/rpt_tready.rpt
report_estimate -path_count 4  > $out_dir/reports/estimate.rpt

write_netlist $out_dir/ncm.v

# -----------------------------------------------------------------------------
# Vt mix
# -----------------------------------------------------------------------------

set channel [open $out_dir/ncm.v]
set netlist [read $channel]
close $channel

set total 0
foreach flavour {L R SL} {
    set count($flavour) [regexp -all -line "^\\s+\\S+_ASAP7_75t_$flavour\\s" $netlist]
    incr total $count($flavour)
}
set channel [open $out_dir/reports/vt_mix.rpt w]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    set share($flavour) [expr {100.0 * $count($flavour) / max($total, 1)}]
    puts $channel [format "%-5s %7d %6.1f%%" $name $count($flavour) $share($flavour)]
}
close $channel

if {$share(SL) > $slvt_share_max} {
    error [format "SLVT cells are %.1f%% of the netlist, over the cap of %.0f%%" $share(SL) $slvt_share_max]
}
