# ============================================================================
# verdict.tcl : report lines and verdicts of the own checks
# ============================================================================

# Each line goes to the log and, where the check opened one, to its report
proc say {line} {
    puts $line
    if {$::report ne ""} { puts $::report $line }
}

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        say "PASS $name: $detail"
    } else {
        say "FAIL $name: $detail"
        incr failures
    }
}

# The targets of level, or a failed verdict and the end of the check
proc level_target {targets level} {
    if {![dict exists $targets $level]} {
        verdict level 0 "no targets for $level"
        exit 1
    }
    return [dict get $targets $level]
}

# Reads database, or fails the check
proc read_check_database {database} {
    if {![file readable $database]} {
        verdict database 0 "$database is missing"
        exit 1
    }
    if {[catch {read_db $database} message]} {
        verdict database 0 "$database cannot be read: $message"
        exit 1
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        verdict database 0 "$database holds no block"
        exit 1
    }
    return $block
}
