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

