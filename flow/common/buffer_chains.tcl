# Repair buffer chains

# Remove chains of repair buffers
# Setup repair can string dozens of rebuffer cells, one after another, on a path that it then fails to fix. The blend's
# output adder got 43 of them in a row, 5.6 ns of delay. A chain of at least min_length such buffers, each driving
# only the next, is removed whole.
proc remove_buffer_chains {min_length} {
    set block [ord::get_db_block]
    set chained [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match rebuffer* [$driver getName]]} continue
        set chain [list $inst]
        set current $inst
        while 1 {
            set output [[$current findITerm X] getNet]
            set loads {}
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} break
            set next [lindex $loads 0]
            if {![string match rebuffer* [$next getName]]} break
            lappend chain $next
            set current $next
        }
        if {[llength $chain] >= $min_length} {
            foreach member $chain {
                dict set chained [$member getName] 1
            }
            puts "Buffer chain of [llength $chain] from [[lindex $chain 0] getName]"
        }
    }
    set names [dict keys $chained]
    if {[llength $names] == 0} {
        puts "No buffer chains of $min_length or more"
        return
    }
    remove_buffers {*}$names
    puts "Removed [llength $names] chained buffers"
}

# Remove hold buffers
# Placement repair delays hold paths against ideal clocks. Once the tree is built, its buffers are taken out and hold is
# repaired against the propagated clocks. A buffer driven by or driving another hold buffer, or whose removal would put
# its driver over the fanout limit, stays.
proc remove_hold_buffers {fanout_limit} {
    set names {}
    set fanout {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set loads 0
        set chained 0
        foreach iterm [concat [$input getITerms] [[[$inst findITerm X] getNet] getITerms]] {
            set other [$iterm getInst]
            if {$other eq $inst || ![string match hold* [$other getName]]} continue
            if {([$iterm isOutputSignal] && [$iterm getNet] eq $input) || [$iterm getNet] ne $input} {
                set chained 1
            }
        }
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$chained} continue
        if {![dict exists $fanout [$input getName]]} {
            set count 0
            foreach iterm [$input getITerms] {
                if {[$iterm isInputSignal]} {
                    incr count
                }
            }
            dict set fanout [$input getName] $count
        }
        set merged [expr {[dict get $fanout [$input getName]] - 1 + $loads}]
        if {$merged <= $fanout_limit} {
            dict set fanout [$input getName] $merged
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "Removed [llength $names] hold buffers of placement"
}
