set slice_mode mbist
source [file join [file dirname [info script]] vpk_slice_common.sdc]
