# =============================================================================
# views.tcl : abstract, timing model, parasitics and constraints
# =============================================================================

source flow/settings.tcl
set_thread_count $threads

# SS, TT or FF writes that corner's Liberty model. Any other value writes the
# LEF abstract, the SPEF and the SDC.
set view     $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# -----------------------------------------------------------------------------
# Corner and final database
# -----------------------------------------------------------------------------

set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
foreach lib [string map [list _SS_ _${corner}_] $liberty_files] {
    read_liberty $lib
}
read_db $build_dir/5_finish.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Liberty model of one corner
# -----------------------------------------------------------------------------

# The model would count the driving cell of the clock port into every arc,
# so it is written from a copy of the constraints without set_driving_cell
if {$view in {SS TT FF}} {
    set handle [open $sdc_func]
    set lines [split [read $handle] "\n"]
    close $handle
    set model_sdc $view_dir/func_model_$corner.sdc
    set handle [open $model_sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $handle

    read_sdc $model_sdc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
    exit
}

# -----------------------------------------------------------------------------
# Abstract, parasitics and constraints
# -----------------------------------------------------------------------------

read_sdc $sdc_func
write_abstract_lef $view_dir/$top.lef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$top.spef
write_sdc $view_dir/$top.sdc
