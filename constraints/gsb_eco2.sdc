source [file join [file dirname [info script]] gsb.sdc]
source [file join [file dirname [info script]] gsb_reset_state.sdc]
