# openroad -gui -exit scripts/unit_picture.tcl, with DEF and PICTURE in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/asap7sc7p5t_DFFHQNV2X.lef] {
    read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# die outline, macros, highlights and labels only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Background" color "#808080"

# The eight highlight groups have fixed colours, which the legend repeats,
# so the four control units share one group and the link receivers and
# transmitters share another. Colours that differ only in shade go to units
# that lie apart.
set units {
    {{^gen_bank}                                 0 "#00ff00"   {"banks"}}
    {{^gen_relay}                                2 "#00ffff"   {"relays"}}
    {{^u_crossbar}                               3 "#ff00ff"   {"crossbar"}}
    {{^(u_clocks|u_ring|u_sequencer|u_checker)}  4 "#ff0000"   {"clocks, ring," "sequencer," "slot checker"}}
    {{^gen_link}                                 5 "#008000"   {"link rx and tx"}}
    {{^u_fabric_in}                              6 "#800080"   {"fabric in"}}
    {{^u_fabric_out}                             7 "#0000ff"   {"fabric out"}}
}
set clock_group 1

# Cells that synthesis and the timing ECO named without a unit prefix stay
# hidden, so a unit shows mainly as its registers.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach unit $units {
        lassign $unit pattern group
        if {[regexp $pattern $name]} {
            gui::highlight_inst $name $group
            break
        }
    }
}

# upper clock tree, cells and the nets they drive
foreach inst [$block getInsts] {
    if {![regexp {^clock_(line|spine|tap)_} [$inst getName]]} {
        continue
    }
    gui::highlight_inst [$inst getName] $clock_group
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            gui::highlight_net [[$iterm getNet] getName] $clock_group
        }
    }
}

# macro names, two lines each, as the schedule macros are narrow
set resolution 1.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {^(gen_bank|gen_relay|u_sequencer\.u_schedule)\D*(\d)} [$inst getName] -> kind index
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set kind [dict get {gen_bank bank gen_relay relay u_sequencer.u_schedule schedule} $kind]
    add_label -position [list $x [expr {$y + 6 * $resolution}]] -anchor center -color black -size 8 $kind
    add_label -position [list $x [expr {$y - 6 * $resolution}]] -anchor center -color black -size 8 $index
}

# legend in a margin right of the die, spaced in pixels
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set legend [lmap unit $units {lrange $unit 2 3}]
lappend legend {"#ffff00" {"clk_core lines," "spines, taps"}}
set y [expr {$die_height - 12 * $resolution}]
foreach entry $legend {
    lassign $entry colour lines
    foreach line $lines {
        add_label -position [list [expr {$die_width + 6 * $resolution}] $y] -anchor "left center" -color $colour -size 10 $line
        set y [expr {$y - 14 * $resolution}]
    }
    set y [expr {$y - 6 * $resolution}]
}

# One micron a pixel keeps the picture near 130 kB.
save_image -resolution $resolution -area [list 0 0 [expr {$die_width + 112 * $resolution}] $die_height] $::env(PICTURE)
