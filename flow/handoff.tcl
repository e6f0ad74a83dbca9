# ============================================================================
# handoff.tcl - abstract, timing views, parasitics and mode constraints
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

set step   $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set out    $::env(HANDOFF_DIR)
set work   [file join $out work]
set name   $::env(DESIGN_NAME)
file mkdir $out $work

# The constraints of the configuration being built: the block's own folder,
# or a speed grade's folder inside it, whose mode files source the block's
# shared files from the folder above.
set constraints_home [file normalize [file join $::env(DESIGN_HOME) constraints]]
set constraints_dir  $constraints_home
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
    set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
}
if {$constraints_dir ne $constraints_home && [file dirname $constraints_dir] ne $constraints_home} {
    error "handoff: the constraints folder $constraints_dir is neither $constraints_home nor one inside it"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# Each corner's views are written in a session with that corner alone.
# With several loaded, a fast view takes the slow clock-to-output delays.
set corner [expr {$step in {slow fast} ? $step : "slow"}]
if {$step in {func shift}} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $library
    }
}

# The timing model takes the session's derates into its setup and hold
# checks but not into its clock-to-output and clock tree arcs. A corner's
# cell derates therefore go into its libraries instead: a late copy of each
# library serves max timing and an early copy min timing, and the session's
# cell derates are then set to 1.0. The wire derates go into early and late
# copies of the parasitics in the same way. The factors are those of the
# block's constraints, which are checked for them: the shared file, or the
# configuration's own if it has one.
set cell_derates   {0.95 1.05}
set memory_derates {0.90 1.10}
set wire_derates   {0.95 1.05}
if {$step in {slow fast}} {
    set common_file [file join $constraints_dir $name.common.sdc]
    if {![file exists $common_file]} {
        set common_file [file join $constraints_home $name.common.sdc]
    }
    set handle [open $common_file]
    set common [read $handle]
    close $handle
    foreach {factors delays objects} [list $cell_derates cell_delay {} $memory_derates cell_delay { \$macro_cells} \
                                          $wire_derates net_delay {}] {
        foreach kind {early late} factor $factors {
            if {![regexp -line "^set_timing_derate -$kind +$factor -$delays$objects\$" $common]} {
                error "handoff: the constraints no longer derate -$kind by $factor -$delays$objects"
            }
        }
    }

    set folder [file join $work ${corner}_libraries]
    file mkdir $folder
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        set factors [expr {$library in $::env(ADDITIONAL_LIBS) ? $memory_derates : $cell_derates}]
        foreach kind {early late} factor $factors side {-min -max} {
            set copy [file join $folder [regsub {\.lib(\.gz)?$} [file tail $library] ".$kind.lib"]]
            exec python3 [file join $::env(DESIGN_HOME) scripts derate_liberty.py] $library $copy $factor
            read_liberty $side $copy
        }
    }
}

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $design
}

# A DEF brings no resistance for the layers and cuts, and the extraction then
# takes about 28 ohm a via in place of the platform's 17.2. The final
# database of the flow holds the platform's values, so they are set here too,
# to keep the views' parasitics equal to those of the routed timing.
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(DESIGN_HOME) flow layer_rc.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing views are written from the constraint files less their
# set_driving_cell lines, because the model would otherwise count the clock
# port's driver into every arc. scan_en is left free there, so that the
# model holds the shift arcs as well as the functional ones. The copies keep
# the folders' layout: the block's files in FOLDER, a grade's in a folder of
# the same name inside it, so that a grade's files source the copies of the
# block's shared ones.
proc read_mode_constraints {mode folder drivers} {
    set copies [list $::constraints_home $folder]
    set own $folder
    if {$::constraints_dir ne $::constraints_home} {
        set own [file join $folder [file tail $::constraints_dir]]
        lappend copies $::constraints_dir $own
    }
    foreach {from to} $copies {
        file mkdir $to
        foreach source [glob [file join $from penkridge_cfr.*.sdc]] {
            set handle [open $source]
            set text [read $handle]
            close $handle
            if {!$drivers} {
                regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
            }
            set handle [open [file join $to [file tail $source]] w]
            puts -nonewline $handle $text
            close $handle
        }
    }
    set ::clock_tree_built 1
    source [file join $own penkridge_cfr.$mode.sdc]
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Corner: parasitics and timing view
# ----------------------------------------------------------------------------

if {$step in {slow fast}} {
    # The kit's extraction rules hold one process corner, so both corners
    # get the same parasitics.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $out $name.$corner.spef]
    write_spef $spef

    # Scaled resistances scale each wire's delay as the net derate does,
    # and leave the loads of the drivers as they are. The delivered SPEF
    # keeps the extracted values.
    foreach kind {early late} factor $wire_derates side {-min -max} {
        set copy [file join $work $name.$corner.$kind.spef]
        exec python3 [file join $::env(DESIGN_HOME) scripts derate_liberty.py] --spef $spef $copy $factor
        read_spef $side $copy
    }

    set ::scan_en_free 1
    read_mode_constraints func [file join $work ${corner}_sdc] 0
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late  1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late  1.0 -net_delay
    foreach macro [fp_macros] {
        set_timing_derate -early 1.0 -cell_delay [get_lib_cells */[[$macro getMaster] getName]]
        set_timing_derate -late  1.0 -cell_delay [get_lib_cells */[[$macro getMaster] getName]]
    }

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # The clock's source latency belongs to the top, so the model starts
    # at the clock port.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${name}_$corner [file join $out $name.$corner.lib]
}

# ----------------------------------------------------------------------------
# Mode: constraints as one file
# ----------------------------------------------------------------------------

if {$step in {func shift}} {
    read_spef [file join $out $name.slow.spef]
    read_mode_constraints $step [file join $work ${step}_sdc] 1
    write_sdc -no_timestamp [file join $out $name.$step.sdc]
}

# ----------------------------------------------------------------------------
# Abstract with the M7 bands left open
# ----------------------------------------------------------------------------

# Every used layer is closed over the die, then M7 is written again as the
# strips between the reserved bands. Each strip keeps the wide-metal
# spacing from its bands, so that a wire of the top on a band's edge track
# stays legal against the strip.
if {$step eq "lef"} {
    set raw [file join $work $name.closed.lef]
    write_abstract_lef -bloat_occupied_layers $raw

    set m7      [[ord::get_db_tech] findLayer M7]
    set margin  [fp_um [$m7 getSpacing [fp_to_dbu 1.0] [fp_to_dbu 1.0]]]
    lassign [fp_rect_um [[fp_block] getDieArea]] die_x1 die_y1 die_x2 die_y2
    set strips {}
    set left $die_x1
    foreach band [fp_m7_bands] {
        lassign $band x1 x2
        if {$x1 - $margin > $left} {
            lappend strips [list $left [expr {$x1 - $margin}]]
        }
        set left [expr {$x2 + $margin}]
    }
    if {$left < $die_x2} {
        lappend strips [list $left $die_x2]
    }

    set handle [open $raw]
    set text [read $handle]
    close $handle
    set obs [string first "\n  OBS\n" $text]
    if {$obs < 0} {
        error "handoff: the closed abstract has no obstructions"
    }
    set head [string range $text 0 $obs]
    set tail [string range $text [expr {$obs + 1}] end]
    set rects [join [lmap strip $strips {
        format "     RECT  %.3f %.3f %.3f %.3f ;" [lindex $strip 0] $die_y1 [lindex $strip 1] $die_y2
    }] "\n"]
    set count [regsub {(\n\s*LAYER M7 ;\n)(\s*RECT[^\n]*\n)+} $tail "\\1$rects\n" tail]
    if {$count != 1} {
        error "handoff: the closed abstract has no single M7 obstruction to open"
    }
    set handle [open [file join $out $name.lef] w]
    puts -nonewline $handle $head$tail
    close $handle
    puts [format "handoff: M7 obstruction as %d strips around %d bands, %.3f um from each" \
        [llength $strips] [llength [fp_m7_bands]] $margin]
}

puts "handoff: $step written"
