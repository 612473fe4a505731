source flow/settings.tcl
source $env(SETUP_DIR)/kit.tcl
source $env(SETUP_DIR)/margins.tcl

foreach lib $liberty(slow) {
    read_liberty $lib
}
read_db $env(FLOW_DIR)/$previous.odb
read_sdc $env(SDC)
source $env(SETUP_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
