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
