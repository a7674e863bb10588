# Router additions to the hand-off view sessions (see run_hook in flow/common/setup.tcl)

# The database keeps set_signoff_aim and set_signoff_parts, which no SDC carries.
# Sessions that are compared with one that reads only SDC time without them.
proc hook_plain_timing {} {
    set_signoff_aim -off
    set_signoff_parts -reset
}
