set slice_mode shift
source [file join [file dirname [info script]] vpk_slice_common.sdc]
