# ============================================================================
# supply.tcl : supply pins of every cell on the grid nets
# ============================================================================

# The PHY port buffers are dont_touch, and global_connect passes over them.
# Every cell's supply pins that are on no net join VDD or VSS.
proc join_supply_pins {} {
    set block [ord::get_db_block]
    set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    set joined 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[$iterm getNet] ne "NULL" || ![dict exists $supply $type]} continue
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $supply $type]
            $inst setDoNotTouch $dont_touch
            incr joined
        }
    }
    puts "supply pins joined: $joined"
}
