# Before the clock tree

# Take the macros' clock pins off the clock nets, so that the tree builder balances
# the registers alone. The pins are hung on the finished tree after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend ::macro_clock_pins $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts_start: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins held back from the tree"

# Put a buffer of its own beside each clock gate, on the gate's clock pin, for the
# tree to drive. The router counts a clock gate's clock pin as a register's and
# routes a net into one below M6 whatever its layer range says, so the nets from
# the tree end on these buffers and only the way into the gate lies below M6.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set gated 0
foreach gate [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }] {
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $master clkbuf_gate_$gated]
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setOrient [$gate getOrient]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_gate_$gated]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    incr gated
}
detailed_placement
puts "cts_start: $gated clock gates fed from buffers beside them"
