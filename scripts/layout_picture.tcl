# openroad -exit scripts/layout_picture.tcl, with DEF and PICTURE in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/asap7sc7p5t_DFFHQNV2X.lef] {
    read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# supply wiring is dropped from the loaded copy so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution 1.0 $::env(PICTURE)
