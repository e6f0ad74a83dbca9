# ============================================================================
# timing_report.tcl - worst setup paths of a placed database
# ============================================================================

# Both corners are loaded, the paths are reported at the slow one. Clocks are
# ideal before the tree, as the committed constraints give them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_worst_slack -max -digits 1                                   > $report
report_tns -digits 1                                               >> $report
report_worst_slack -min -digits 1                                  >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 1                    >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 \
    -format end -digits 1                                          >> $report
puts "timing report: $report"
