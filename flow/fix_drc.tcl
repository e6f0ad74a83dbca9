# ============================================================================
# fix_drc.tcl - the router's design rule check over a region of a DEF
# ============================================================================

foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)

set handle [open $::env(CHECK_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "fix drc: $violations violations in $::env(CHECK_BOX) of $::env(CHECK_DEF)"
