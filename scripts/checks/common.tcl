# Shared procedures of the layout checks

# openroad and sta take no script arguments, so every input comes in an environment variable.
proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} { error "$name: cannot read $path" }
    return $path
}

# A routed database, or a DEF with its LEFs, technology first
proc read_layout {} {
    if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
        read_db [input_file CHECK_ODB]
    } else {
        set def [input_file CHECK_DEF]
        set lefs [input CHECK_LEFS]
        foreach lef $lefs {
            if {![file readable $lef]} { error "CHECK_LEFS: cannot read $lef" }
            read_lef $lef
        }
        read_def $def
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in the layout" }
    return $block
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Standard cells fall into fill, decap and the rest; macros and partitions are blocks.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return block }
    if {[matches_any $name [input CHECK_DECAP_CELLS "sg13g2_decap_*"]]} { return decap }
    if {[matches_any $name [input CHECK_FILL_CELLS "sg13g2_fill_*"]] || [$master getType] eq "CORE_SPACER"} { return fill }
    if {[$master isCore]} { return cell }
    return other
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# One summary line; the exit status follows it.
proc summary {name value verdict limit} {
    puts "CHECK $name $value $verdict ($limit)"
    flush stdout
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Any error on the way is a failed check, never a pass.
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "CHECK $name - FAIL (could not run: [lindex [split $message \n] 0])"
        flush stdout
        exit 1
    }
}
