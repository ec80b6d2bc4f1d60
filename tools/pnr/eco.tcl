# laypnr: timing ECO on the routed block, in every sign-off mode.
#
# The routed database of the base variant is timed in the sign-off modes,
# each at the slow and the fast corner, on its own extraction. laypnr's routed
# repair then mends setup and hold in all their scenes together (shift in a
# second session, below), routes the changed nets and extracts again, round
# by round, and keeps only rounds that gain. Fillers come out first and go back in at
# the end. The result is the fill stage of the eco variant, from which the
# flow writes the final report, the netlist, the parasitics and the GDS.
#
# Environment (from tools/route.mk): XCH_ECO_START (routed .odb), XCH_ECO_SDC_DIR
# (the sign-off constraints), XCH_CLOCK_TRIM (the tap trim), XCH_ECO_MODES, XCH_ECO_SETUP_MARGIN and
# XCH_ECO_HOLD_MARGIN (ps),
# XCH_ECO_ROUNDS, and the flow's CORNERS, *_LIB_FILES, RCX_RULES, FILL_CELLS,
# RESULTS_DIR.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCH_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)

# Modes and scenes. Each mode's scenes exist before its constraints are read,
# so that the port budgets find the clock arrivals of that mode's tree.
#
# The main pass takes every mode but shift, and a second session
# (XCH_ECO_PASS=shift, started at the end of this one) repairs shift beside
# full, on the main pass's result. This split made run r5. It isn't needed
# for the timer's sake: on run r4's final layout a session with all three
# modes read the shift scenes as one with shift alone did (-80.5 ps hold at
# FF); an all-mode repair was not tried.
set pass [expr {[info exists ::env(XCH_ECO_PASS)] ? $::env(XCH_ECO_PASS) : "main"}]
if {$pass eq "main"} {
    set modes [lsearch -all -inline -not -exact $::env(XCH_ECO_MODES) shift]
    file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
} else {
    set modes {full shift}
}
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
    set_mode $mode
    foreach corner $::env(CORNERS) {
        set libs $::env([string toupper $corner]_LIB_FILES)
        define_scene ${mode}_$corner -mode $mode -liberty $libs
        lappend scenes ${mode}_$corner
    }
    read_sdc -mode $mode [file join $::env(XCH_ECO_SDC_DIR) xch_$mode.sdc]
}

# The worst setup and hold slack of each scene, from the end report of every
# path group; a scene with no path read is an error.
proc eco_worst {scene delay} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 -digits 1 }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "eco: no $delay path read in scene $scene" }
    return $worst
}

proc eco_report {label} {
    extract_parasitics -for_timing
    foreach scene $::scenes {
        puts "eco $::pass $label scene $scene setup [eco_worst $scene max] hold [eco_worst $scene min]"
    }
}

eco_report before

proc eco_repair {} {
    repair_routed_timing -rounds $::env(XCH_ECO_ROUNDS) -more_rounds \
        -setup_margin $::env(XCH_ECO_SETUP_MARGIN) \
        -hold_margin $::env(XCH_ECO_HOLD_MARGIN) \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# shift pass
if {$pass eq "shift"} {
    eco_repair
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    eco_report after
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

# The designed clock tree names each of its buffers and the net that the
# buffer drives alike (clock_clk_a_local, clock_leaf_N). A Verilog netlist
# can't hold a cell and a wire of one name, so such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets named after their driving cells renamed"

# the routed block as the ECO finds it, for sign-off's comparison
write_def $::env(RESULTS_DIR)/6_0_eco_start.def
remove_fillers

# The port regions held each port register beside its pin through placement
# and the clock tree. Repair buffers and resized cells have since been placed
# without them, so the routed block drops these groups (the clock mux fence
# stays): a layout then holds no region that its cells break.
set dropped 0
foreach group [[ord::get_db_block] getGroups] {
    if {![string match port_* [$group getName]]} {
        continue
    }
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
        incr dropped
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}
puts "eco: port regions dropped, $dropped cells freed"

# Every input port gets a buffer between its pin and the logic. Repair has
# taken the ones that the flow gave some of them, or left logic beside a
# buffer on the port's net, and the clock mux's scan and ring inputs never had
# one. The new cells are placed and routed at once, so that the repair below
# starts from a whole route.
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set logic 0
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|HB|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        } else {
            set logic 1
        }
    }
    # the clock mux takes clk_a and clk_b straight from the pin, beside the tree's buffer
    if {$logic && (!$buffered || [$net getSigType] ne "CLOCK")} {
        lappend unbuffered $net
    }
}
global_route -start_incremental -allow_congestion
foreach net $unbuffered {
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer_$name -net_name port_net_$name
}
puts "eco: [llength $unbuffered] input ports buffered: [lmap net $unbuffered {$net getName}]"

detailed_placement
global_route -end_incremental
detailed_route

# clk_core taps trimmed on the routed extraction, ahead of the repair
extract_parasitics -for_timing
set trim_scenes $scenes
source $::env(XCH_CLOCK_TRIM)

eco_repair
eco_report after
set main_db $::env(RESULTS_DIR)/6_0_eco_main.odb
orfs_write_db $main_db

# the shift pass, in a session of its own
exec -ignorestderr env XCH_ECO_PASS=shift XCH_ECO_START=$main_db \
    $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
    error "eco: the shift pass wrote no database"
}
