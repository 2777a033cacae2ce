# Edges of clk_core's tree, from each clock cell to its loads, for the picture

foreach name {CLOCK_DESIGN CLOCK_EDGES LEF_FILES} {
    if {![info exists ::env($name)]} {
        error "clock_tree_edges: $name is not set"
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(CLOCK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Breadth first from the port; sinks are drawn as the ends of their leaf's edges
set port [$block findBTerm clk_core]
set box [[lindex [$port getBPins] 0] getBBox]
set start [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set out [open $::env(CLOCK_EDGES) w]
puts $out "level\tkind\tx1\ty1\tx2\ty2"
set die [$block getDieArea]
puts $out [format "-1\tdie\t%.2f\t%.2f\t%.2f\t%.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "-1\tmacro\t%.2f\t%.2f\t%.2f\t%.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set queue [list [list [$port getNet] $start 0]]
set cells 0
set sinks 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net from level
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output [$other getNet]
            }
        }
        set to [centre $inst]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $output ne ""} {
            set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
            incr cells
            lappend queue [list $output $to [expr {$level + 1}]]
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "sink"}]
            incr sinks
        }
        puts $out [format "%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $level $kind {*}$from {*}$to]
    }
}
close $out
if {$cells == 0 || $sinks == 0} {
    error "clock_tree_edges: clk_core reaches $cells clock cells and $sinks sinks"
}
puts "clock_tree_edges: $cells clock cells, $sinks sinks"
