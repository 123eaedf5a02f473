set corners {slow fast}
source flow/setup.tcl
