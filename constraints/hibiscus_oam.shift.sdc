# ----------------------------------------------------------------------------
# hibiscus_oam.shift.sdc    scan shift mode constraints
# ----------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] hibiscus_oam.sdc]

# The tester holds both resets high while scan_en is high and for one shift
# cycle on each side, so they are static here and their paths are not timed.
set_case_analysis 1 [get_ports {core_rst_n mgmt_rst_n}]
