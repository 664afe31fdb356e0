# After the repair at global route

source flow/common/supplies.tcl
