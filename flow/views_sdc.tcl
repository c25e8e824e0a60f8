# ============================================================================
# views_sdc.tcl : stand-alone constraints of one mode
# ============================================================================

# Both corners
define_corners slow fast
foreach corner {slow fast} {
    set libraries $::env(VIEWS_LIBS_[string toupper $corner])
    if {![llength $libraries]} {
        error "no libraries for the $corner corner"
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_ODB)
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)

# Constraints of the mode
# With the tree built, each port budget gets the register nearest the mean
# clock arrival as its reference pin, chosen over both corners.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set written $::env(VIEWS_WORK)/$::env(VIEWS_MODE)_written.sdc
write_sdc -digits 4 $written

# Hand-off copy
# write_sdc names the slow library in every set_driving_cell, which a session
# at the fast corner cannot find, so the cell is left to the loaded corner.
# The list of libraries that the writer adds is dropped for the same reason.
set source [open $written]
set target [open $::env(VIEWS_OUTPUT) w]
while {[gets $source line] >= 0} {
    if {[string match "# libraries:*" $line]} {
        continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $target $line
}
close $source
close $target
