# =============================================================================
# layout_image.tcl : picture of a placed or routed DEF
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(DEF)

# save_image fails in a session started with -gui, so the view is drawn by a
# script that the GUI runs and then leaves
gui::show "source [file dirname [info script]]/layout_image_view.tcl" false
