# Connections of a metal-only ECO

foreach lef $::env(CVA_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(CVA_ECO_DEF_IN)
set block [ord::get_db_block]

# Find a cell or net by its netlist name, which the database stores with escaped brackets
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

# Apply each edit: the pin leaves its net and joins the named one
set touched [dict create]
set created 0
set edits 0
set stream [open $::env(CVA_ECO_EDITS)]
while {[gets $stream line] >= 0} {
    if {[llength $line] == 0} {
        continue
    }
    if {[llength $line] != 3} {
        error "eco_connect: unparsed edit '$line'"
    }
    lassign $line inst_name pin_name net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_connect: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_connect: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    incr edits
}
close $stream
puts "eco_connect: $edits pins moved, $created nets created"

# Take the wires off every touched net; a net left with no pin goes
set routes [open $::env(CVA_ECO_NETS) w]
set routed 0
set removed 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        odb::dbNet_destroy $net
        incr removed
    } elseif {$pins == 1} {
        puts "eco_connect: $name keeps only [llength [$net getITerms]] cell pin and is left unrouted"
    } else {
        puts $routes $name
        incr routed
    }
}
close $routes
puts "eco_connect: [dict size $touched] nets touched, $routed to route, $removed removed"
write_def $::env(CVA_ECO_DEF_OUT)
