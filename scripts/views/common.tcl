# Hand-off views, shared steps

proc say {text} {
    puts "views: $text"
    flush stdout
}

proc fail {text} {
    puts "views: FAIL $text"
    flush stdout
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    return $path
}

# Corner names of the kit's views
set corner_names {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc corner_name {corner} {
    return [dict get $::corner_names $corner stdcell]
}

# Read the Liberty of every master in the database at one corner
# A hardened partition is read from its own views, the SRAMs from the kit.
proc read_corner_libraries {corner {scene ""}} {
    set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    set stdcell [dict get $::corner_names $corner stdcell]
    set sram [dict get $::corner_names $corner sram]
    read_liberty {*}$scene_option [input "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell.lib"]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} continue
            set name [$master getName]
            if {[string match RM_IHPSG13_* $name]} {
                set path "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram.lib"
            } else {
                set path "[setting VIEWS_DIR]/$name/${name}_$corner.lib"
            }
            say "Liberty of $name at $corner: $path"
            read_liberty {*}$scene_option [input $path]
        }
    }
}

# Read parasitics and count the warnings
# A name in a SPEF that the design does not hold is only warned of.
proc annotate {spef args} {
    input $spef
    sta::redirect_string_begin
    set failed [catch { read_spef {*}$args $spef } message]
    set text [sta::redirect_string_end]
    if {$failed} { fail "reading $spef $args: $message" }
    set warnings [regexp -all -line {^(Warning|\[WARNING)} $text]
    if {$warnings} {
        puts $text
        fail "$warnings warnings reading $spef $args"
    }
    say "read $spef $args"
}
