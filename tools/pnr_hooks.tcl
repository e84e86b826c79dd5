# OpenROAD commands that laypnr names otherwise, sourced by every layout session
# The layout's scripts keep to OpenROAD's names; laypnr sets an arc's delay with set_assigned_delay
# and a timing check's value with set_assigned_check.
if {[info commands set_annotated_delay] eq "" && [info commands set_assigned_delay] ne ""} {
    proc set_annotated_delay {args} {
        set_assigned_delay {*}$args
    }
}
if {[info commands set_annotated_check] eq "" && [info commands set_assigned_check] ne ""} {
    proc set_annotated_check {args} {
        set_assigned_check {*}$args
    }
}
