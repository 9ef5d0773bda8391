# ============================================================================
# picture.tcl
# Layout picture from DEF
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The grid hides the cells once they are placed, and cells narrower than a
# pixel are not drawn, so placed pictures keep 8 pixels a micron.
set options {-width 1600}
if { ![string match 2_* [file tail $::env(DEF)]] } {
  set options {-resolution 0.125 -display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image {*}$options $::env(PNG)
