# JSON for the own checks' summaries

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc object {args} {
    set fields {}
    foreach {key value} $args { lappend fields "[quoted $key]: $value" }
    return "\{[join $fields {, }]\}"
}

proc array_of {items} {
    if {![llength $items]} { return {[]} }
    return "\[\n    [join $items ",\n    "]\n  \]"
}
