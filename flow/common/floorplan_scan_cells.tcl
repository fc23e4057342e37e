# Scan twins of the kit's flops

set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Instances kept off the chains, by name pattern
proc scan_excluded { name } {
  if { ![info exists ::env(SCAN_EXCLUDE)] } {
    return 0
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Whether a name matches one of the patterns
proc matches_pattern { patterns name } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
