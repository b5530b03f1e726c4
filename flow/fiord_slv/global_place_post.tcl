# Top hook after global placement

source $::env(FIORD_FLOW)/fiord_slv/unbuffer_scan.tcl
source $::env(FIORD_FLOW)/fiord_slv/collector_place.tcl
