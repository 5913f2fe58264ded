read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive, edge and flavour, under its own
# name, so that equivalence pairs it with the RTL. The first stages of the reset synchronizers
# keep their asynchronous set, have no scan twin and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
        if {[regexp {^DFF} $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"
puts "flops without a scan twin: [llength $kept]"
foreach line $kept {
    puts "  $line"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
