# ASAP7 platform set-up

# Locate the kit
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set platform_dir $::env(PLATFORM_DIR)

# List the technology and cell views, one per threshold flavour
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {RVT LVT SLVT}
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site_name asap7sc7p5t

# List the Liberty files by corner
# The SS files come first, because the first file read sets the time unit (ps).
foreach corner {SS TT FF} {
    set liberty_files($corner) {}
    foreach vt $vt_flavors {
        set lib_dir $platform_dir/lib/NLDM
        lappend liberty_files($corner) \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
}

# Keep cells out of mapping and repair
# DFFHQx4 has no scan twin, and scan flops and clock gates are only placed by the flow or the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Name the physical cells
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# Pair each plain flop with its scan flop
set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Read the kit's and the blocks' abstracts, then a layout's DEF
# The blocks' abstracts are those in block_lefs, which a level's settings give.
proc read_layout {def_file} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::block_lefs] {
        read_lef $lef
    }
    read_def $def_file
}

# Read the kit's Liberty at a corner, then each block's view at it
proc read_corner_liberty {corner} {
    foreach lib $::liberty_files($corner) {
        read_liberty $lib
    }
    if {[info exists ::block_liberty($corner)]} {
        foreach lib $::block_liberty($corner) {
            read_liberty $lib
        }
    }
}

# Use the kit scripts in place
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules
