# ============================================================================
# views_model.tcl : Liberty timing model of the block at one corner
# ============================================================================

# One corner per session: with several loaded, the fast model would take the
# slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
if {![llength $::env(VIEWS_LIBS)]} {
    error "no libraries for the $corner corner"
}
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints without port drivers
# The model counts a port's driving cell into every arc from that port, the
# clock ports included, so the hand-off constraints are read without them.
set model_sdc $::env(VIEWS_WORK)/model_$corner.sdc
set source [open $::env(VIEWS_SDC)]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
puts "views: $dropped set_driving_cell lines left out of [file tail $model_sdc]"
read_sdc $model_sdc

# Model
write_timing_model -library_name imb_$corner -cell_name imb $::env(VIEWS_OUTPUT)
