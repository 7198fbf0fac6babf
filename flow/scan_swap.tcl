set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set sequential [expr {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]}]
    if {$sequential && [string match *u_reset_sync_* $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
        if {$sequential} {
            error "scan: $name ($master) has no scan twin"
        }
        continue
    }

    # the scan twin has the same D, CLK and QN and adds SI and SE
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flops, $kept synchronizer stages left out"
