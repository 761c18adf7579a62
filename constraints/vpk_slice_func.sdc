set slice_mode func
source [file join [file dirname [info script]] vpk_slice_common.sdc]
