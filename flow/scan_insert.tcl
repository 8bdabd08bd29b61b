# Scan flop insertion

source flow/load.tcl

set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    stage_fail "no net on port $scan_enable_port"
}
set enable_net [$enable_term getNet]

# Swap every flop for the scan flop of the same drive and flavour
# ASAP7's scan flop has only QN, as the flops that synthesis uses, so D, CLK
# and QN keep their nets. Each new cell keeps the old name.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} $master_name -> drive flavour]} {
        stage_fail "flop [$inst getName] of $master_name has no scan twin"
    }
    set twin [$db findMaster SDFH${drive}_$flavour]
    if {$twin eq "NULL"} {
        stage_fail "no scan flop SDFH${drive}_$flavour for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, scan inputs left for stitching"
if {$swapped == 0} {
    stage_fail "no flop found to swap"
}

save_stage
