# ============================================================================
# synth.tcl - gatesyn synthesis of the flat block
# ============================================================================

# Run from the repository root as: gatesyn tools/synth.tcl
# Settings come from the environment (tools/tools.mk sets them):
#   SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, SYNTH_LANES

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top      [setting SYNTH_TOP penkridge_cfr]
set sources  [setting SYNTH_FILES]
set sdc      [setting SYNTH_SDC]
set out      [setting SYNTH_OUT]
set threads  [setting SYNTH_THREADS 4]
set lanes    [setting SYNTH_LANES none]
set platform [file join [setting FLOW_HOME] platforms asap7]
set libs     $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries: slow corner, LVT only, memories last
# ----------------------------------------------------------------------------

# SLVT cells enter only through timing repair in layout, which keeps their
# share low and visible.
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

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's own bars, then every flop without a scan twin, so that the
# DFFHQN flops can be swapped for SDFH after the floorplan. Latches are barred
# too: the design has none. Instantiated clock gates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
              DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_L

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its own flop, name and polarity, so the
# sign-off comparison and the eqcheck job pair them by name.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options [list -top $top]
if {$lanes ne "none"} { lappend options -parameter LANES=$lanes }
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/$top.registers.tsv

report_results                 > $out/$top.results.rpt
report_cell_usage              > $out/$top.area.rpt
report_design_area            >> $out/$top.area.rpt
report_estimate -path_count 4  > $out/$top.estimate.rpt
report_checks -path_count 20   > $out/$top.paths.rpt
report_self_check              > $out/$top.selfcheck.rpt
