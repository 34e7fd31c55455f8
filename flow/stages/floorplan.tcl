# Floorplan stage

set stage floorplan
source flow/stages/common.tcl

# Read the netlist and constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
    read_lef $lef
}
read_verilog $level_dir/synth/synth.v
link_design $design
read_sdc $sdc_file
source $rc_tcl

# Keep the cells that a metal-only change reconnects, and their tie nets
if {[info exists kept_cells]} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $kept_cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                $net setDoNotTouch 1
            }
        }
        $inst setDoNotTouch 1
        incr kept
    }
    if {$kept == 0} {
        error "floorplan: no cell matches $kept_cells"
    }
    puts "floorplan: $kept cells of $kept_cells kept"
}

# Make the outline, rows, tracks and pins
source $floorplan_tcl

# Insert taps with the kit's own script
# The kit's script takes its tap cell and macro halo from the environment.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# Build the power grid
source flow/$design/pdn.tcl

# Swap in the scan flops
source flow/scan/swap.tcl
global_connect

# Run the level hook
if {[file exists flow/$design/floorplan_post.tcl]} {
    source flow/$design/floorplan_post.tcl
}

# Save the floorplan
report_design_area
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
