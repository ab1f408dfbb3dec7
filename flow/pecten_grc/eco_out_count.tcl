# pecten_grc release 1.1 ECO

set start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load release 1.0's top at the slow and fast corners with the sign-off extraction of each
puts "Functional ECO on $::env(ODB)"
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner slow $views/grc_range_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/grc_range_fast.lib
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] .. common set_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $::env(SPEF) $corner]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_before.rpt

set db [ord::get_db]
set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}
set touched {}

# Read the cones to copy
source $::env(CONES)
puts "Cones: [llength $eco_cells] cells feeding [llength $eco_registers] registers"

# Index the database's registers by their RTL names
# The database escapes the brackets of a name, and synthesis appends the register's kind after $_.
proc rtl_name {name} {
    regsub {\$_.*$} [string map {\\[ [ \\] ]} $name] {} name
    return $name
}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [[$inst getMaster] getName]]} {
        dict lappend registers [rtl_name [$inst getName]] $inst
    }
}
proc find_register {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        puts "ECO: register $name is not in the database once"
        exit 1
    }
    return [lindex [dict get $registers $name] 0]
}

# Pick the copy of a register's output nearest to the changed registers
# A register's output may reach its loads through a tree of buffers, such as the core reset, whose root can lie a
# millimetre away. Tapping the buffered copy next to the changed registers keeps the cone's inputs short; a root tap
# took 25 repair buffers and missed setup by 0.20 ns (run R20, fourth attempt).
proc nearest_copy {net} {
    global target_x target_y
    set best $net
    set best_distance ""
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $output
                set best_distance $distance
            }
            lappend queue $output
        }
    }
    return $best
}

# Resolve a cone's input or internal net in the database
set new_nets {}
proc eco_net {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block eco_out_count_net_$name]
            }
            return [dict get $new_nets $name]
        }
        register {
            set net [nearest_copy [[[find_register $name] findITerm $pin] getNet]]
        }
        instance {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                puts "ECO: instance $name is not in the database"
                exit 1
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
            }
            if {$bterm eq "NULL"} {
                puts "ECO: port $name is not in the database"
                exit 1
            }
            set net [$bterm getNet]
        }
        default {
            puts "ECO: no rule for the cone input $reference"
            exit 1
        }
    }
    if {$net eq "NULL"} {
        puts "ECO: $reference drives no net in the database"
        exit 1
    }
    return $net
}

# Take the fill out, so that new cells and antenna diodes find room
# Fill cells are named by their row and site, so the fill put back at the end keeps the names of every one that stays.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Centre of the changed registers
set target_x 0
set target_y 0
foreach register $eco_registers {
    lassign [[find_register [lindex $register 0]] getLocation] x y
    set target_x [expr {$target_x + $x / [llength $eco_registers]}]
    set target_y [expr {$target_y + $y / [llength $eco_registers]}]
}

# Copy the cones
# Each cell starts at the centre of the registers that it feeds; detailed placement legalizes it below.
foreach cell $eco_cells {
    lassign $cell name kind connections targets
    set inst [odb::dbInst_create $block [$db findMaster $kind] eco_out_count[string trimright $name _]]
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    set x 0
    set y 0
    foreach target $targets {
        set location [[find_register $target] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
    }
    $inst setLocation [expr {$x / [llength $targets]}] [expr {$y / [llength $targets]}]
    $inst setPlacementStatus PLACED
}
puts "Copied [llength $eco_cells] cells and [dict size $new_nets] nets"

# Feed the changed registers from the copied cones
set old_nets {}
foreach register $eco_registers {
    lassign $register name reference
    set pin [[find_register $name] findITerm D]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
    $pin connect [eco_net $reference]
}

# Remove what no longer drives anything
# Antenna diodes are no load, so a net left with only diodes is dead too, and they go with it.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set live 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match *antenna* [$master getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            set live 1
        }
    }
    if {$live || $driver eq "" || [$driver isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [[$driver getMaster] getName]]
        || ![dict exists $original_cells [$driver getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
            lappend touched [[$iterm getNet] getName]
        }
    }
    foreach inst [concat $diodes [list $driver]] {
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
puts "Removed [llength $removed] cells that no longer drive anything"
set report [open $report_dir/removed_cells.txt w]
puts $report [join $removed \n]
close $report

# Take out the buffers that synthesis left in the cones
# Mapped for delay, every carry node of the output count drove the next stage through a buf_8, about 0.14 ns of a
# 0.4 ns stage on the 16-stage carry chain (run R20, second attempt). Sizing the gates serves the chain better.
set cone_buffers {}
foreach inst [$block getInsts] {
    if {[string match eco_out_count* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend cone_buffers [$inst getName]
    }
}
if {[llength $cone_buffers]} {
    remove_buffers {*}$cone_buffers
}
puts "Took out [llength $cone_buffers] buffers of the copied cones"

# Repair fanout, slew and capacitance on the new nets
# The synthesized cones come without the flow's buffering, and their inputs have new loads. The routed nets keep their
# sign-off extraction, so repair sees only what the copy changed.
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_copied.rpt
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Size the new cells for the wires that they will have
# The synthesized cones come unsized, and placement repair never saw them. Every original cell is held with dont_touch,
# so that repair sizes and buffers around the new cells alone, and the wires are estimated from the legalized
# placement. Held nets stopped repair (ODB-0372) where a cone's input had merged into a net of the release.
foreach inst [$block getInsts] {
    if {[dict exists $original_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement -max_displacement {100 20}
estimate_parasitics -placement
report_worst_slack -max -digits 3
source [file join [file dirname [file normalize [info script]]] .. common buffer_chains.tcl]
foreach pass {1 2} {
    repair_timing -setup -setup_margin 0.3
    remove_buffer_chains 4
    report_worst_slack -max -digits 3
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_out_count*]] -format end -group_path_count 5 -digits 3
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Route the changed nets and write the database
set resolved {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend resolved $net
    }
}
set touched $resolved
set placement_args {-max_displacement {100 20}}
source [file join [file dirname [file normalize [info script]]] .. common eco_finish.tcl]

# Route the nets that incremental global routing left out
# In R20's seventh attempt two nets between cells that repair had resized or cloned kept no wire at all, and touching
# their pins did not bring them into the next incremental global route (eighth attempt). Each is made anew instead.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted $net
    }
}
puts "Nets with pins and no wire: [llength $unrouted]"
if {[llength $unrouted]} {
    foreach net $unrouted {
        puts "  [$net getName]"
    }
    global_route -start_incremental
    set fresh {}
    foreach net $unrouted {
        set name [$net getName]
        set pins [$net getITerms]
        foreach pin $pins {
            $pin disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        foreach pin $pins {
            $pin connect $net
        }
        lappend fresh $net
    }
    set unrouted $fresh
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/eco_antennas.log
    set left 0
    foreach net $unrouted {
        if {[$net getWire] eq "NULL"} {
            puts "ECO: [$net getName] is still not routed"
            incr left
        }
    }
    if {$left} {
        exit 1
    }
    write_db $::env(OUT_ODB)
    puts "Wrote $::env(OUT_ODB) again with [llength $unrouted] more nets routed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/electrical_after.rpt
puts "Copied [llength $eco_cells] cells, removed [llength $removed]"
