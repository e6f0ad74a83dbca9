# ============================================================================
# synth_units.tcl - gatesyn synthesis with every module kept
# ============================================================================

# Run from the repository root as: gatesyn tools/synth_units.tcl
# The settings of tools/synth.tcl, plus SYNTH_KEEP_HIERARCHY (all or a list
# of module names).

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth_units.tcl: $name is not set" }
    return $default
}

set top      [setting SYNTH_TOP penkridge_cfr]
set sources  [setting SYNTH_FILES]
set sdc      [setting SYNTH_SDC]
set out      [setting SYNTH_OUT]
set threads  [setting SYNTH_THREADS 4]
set lanes    [setting SYNTH_LANES none]
set keep     [setting SYNTH_KEEP_HIERARCHY all]
set platform [file join [setting FLOW_HOME] platforms asap7]
set libs     $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries and cells, as for the flat block
# ----------------------------------------------------------------------------

foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
              DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_L

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# Logic is not optimised over the kept borders, so each module's cells are
# its own. The flat block shares some logic across them, so the sum of the
# modules is a little above its count.
if {$keep eq "all"} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy {*}$keep
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options [list -top $top]
if {$lanes ne "none"} { lappend options -parameter LANES=$lanes }
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

report_results      > $out/$top.results.rpt
report_cell_usage   > $out/$top.area.rpt
report_design_area >> $out/$top.area.rpt
