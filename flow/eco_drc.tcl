# ------------------------------------------------------------------------------
# eco_drc.tcl    Router's DRC check of a whole routed database
# ------------------------------------------------------------------------------

# Started by the fix stage (flow/eco_fix.tcl) with DRC_DB, the database to
# check, and DRC_REPORT, the marker report to write

foreach name {DRC_DB DRC_REPORT} {
    if {![info exists ::env($name)]} {
        error "eco_drc: $name is not set"
    }
}

read_db $::env(DRC_DB)
drt::check_drc -output_file $::env(DRC_REPORT) -marker_name eco_check
puts "report: router's check of [file tail $::env(DRC_DB)] markers [[[ord::get_db_block] findMarkerCategory eco_check] getMarkerCount]"
