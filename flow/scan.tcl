source flow/setup.tcl
load_design power

# Scan flop swap
# Each DFFHQN becomes its SDFH twin, which keeps D, CLK and QN and adds SE and SI.
# SE joins scan_en. Until the chains are stitched by location after global placement,
# each SI reads its own QN, so no scan input floats.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the design has no scan_en net"
}
# The twin has more pins than the flop, so a new instance takes the old one's name,
# place and nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_swap [$master getName]]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    set output [[$scan_flop findITerm QN] getNet]
    if {$output ne "NULL"} {
        [$scan_flop findITerm SI] connect $output
    }
    incr swapped
}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
        puts "scan: [$inst getName] stays a [$master getName]"
        incr plain
    }
}
puts "scan: $swapped flops swapped, $plain left without scan"
save_design
