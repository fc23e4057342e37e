# Layout picture

read_db $::env(PICTURE_DB)

# Hide the layers named in PICTURE_HIDDEN, and the supply nets with them
set options {}
if { [info exists ::env(PICTURE_HIDDEN)] && $::env(PICTURE_HIDDEN) ne "" } {
  foreach layer $::env(PICTURE_HIDDEN) {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width 900 {*}$options $::env(PICTURE)
