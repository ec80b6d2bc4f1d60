# gatesyn tools/synth.tcl OUT DESIGN_TCL LIB_DIR SDC
lassign $argv out design_tcl lib_dir sdc
source $design_tcl

set_thread_count 4

# slow corner, LVT and RVT; SLVT is left to repair after placement
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The clock mux's output stage is instantiated in SLVT; the rest of that
# library stays barred until repair.
read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz

# SRAM macros, after the cells, whose library sets the units
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Every flop must map to DFFHQN, which the scan step swaps for SDFH. DFFHQx4 and the other flops without a scan twin
# are therefore barred, along with the scan flops and clock gates themselves and the small cells that the kit's flow bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

# registers keep their names and polarity for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $top]
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
foreach define $defines {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design

# Instantiated clock gates stay as written, also one whose enable is tied on.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# netlist and reference
write_netlist $out/xch.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 40 -digits 1 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/check_types.rpt

# cell counts and area by kind
set flop_names [dict create]
foreach cell [all_registers -cells] {
    dict set flop_names [get_full_name $cell] 1
}
set counts [dict create flops 0 buffers 0 inverters 0 clock_gates 0 logic 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[dict exists $flop_names [get_full_name $cell]]} {
        dict incr counts flops
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match ICG* $ref]} {
        dict incr counts clock_gates
    } else {
        dict incr counts logic
    }
}
set summary [open $out/summary.txt w]
puts $summary [format "%-14s %10d" cells [llength [get_cells *]]]
dict for {kind count} $counts {
    puts $summary [format "%-14s %10d" $kind $count]
}
puts $summary [format "%-14s %10.1f" cell_area_um2 $cell_area]
puts $summary [format "%-14s %10.1f" macro_area_um2 $macro_area]
puts $summary [format "%-14s %10.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-14s %10.1f" tns_ps [total_negative_slack -max]]
close $summary
