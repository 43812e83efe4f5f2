# Layout of one corner for the timer

# Read the corner's LEFs and Liberty, the netlist and, where given, its parasitics,
# then each constraints file after sign-off's SDC procedures, with the tree built.
# The SDC procedures and files are read at the top level, where sign-off reads them.
# A file that fails ends the session: session names it in the message.
proc read_timed_layout {session lefs libs netlist spef sdcs {report_sdc 0}} {
    suppress_message STA 1212
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design cva
    if {$spef ne ""} {
        read_spef $spef
    }
    uplevel #0 {source /opt/signoff/sdc.tcl}
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        if {$report_sdc} {
            puts "$session: reading $sdc"
        }
        if {[catch {uplevel #0 [list source $sdc]} message]} {
            puts "$session: FAIL: $sdc: $message"
            exit 1
        }
    }
}
