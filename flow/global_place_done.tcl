# After global placement

source $::env(CVA_FLOW_DIR)/scan_stitch.tcl

# Buffer every signal port, the scan ports too, which had no loads when the ports
# were buffered, and keep the buffers through the repairs, which otherwise remove
# some. Sign-off asks for a buffer at each port that switches.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    set others [lmap iterm [$net getITerms] { set iterm }]
    if {[llength $others] == 1 && [llength [$net getBTerms]] == 1} {
        set inst [[lindex $others 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk cfg_clk} ||
        [$bterm getNet] eq "NULL"} {
        continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
        # Put the buffer between the port and the cells of its net, next to the port.
        # The port keeps its net and name; the cells move to a new net.
        set net [$bterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_$added]
        lassign [$bterm getFirstPinLocation] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner_net [odb::dbNet_create $block port_net_$added]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner_net
        } else {
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm Y] connect $net
        }
        incr added
    }
    if {$buffer eq ""} {
        error "global_place_done: [$bterm getName] has no buffer"
    }
    set_dont_touch [$buffer getName]
}
global_connect
puts "global_place_done: $added port buffers added, every port buffer kept"

# Release the room held at the channel mouths. Global placement has kept the logic
# out of it, and the repair, clock and hold buffers of the macro pins take it later.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "global_place_done: released $released mouth blockages"
