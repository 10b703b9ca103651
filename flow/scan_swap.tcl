# every flip-flop becomes its scan twin, with the scan enable on SCE and SCD left for the stitch
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# odb swaps masters only with equal pins, so each flop is made anew and takes the old name
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "scan: storage cells without a scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped flip-flops swapped for their scan twins"
