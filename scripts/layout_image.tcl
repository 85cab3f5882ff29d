# =============================================================================
# layout_image.tcl : picture of a placed or routed DEF
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def          $::env(DEF)
set image        $::env(IMAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $def

# Display controls need the window, which an offscreen run lacks, so the
# supply mesh is dropped from the session instead of hidden
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

save_image -width 2000 $image
exit
