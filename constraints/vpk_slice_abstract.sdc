set slice_mode abstract
source [file join [file dirname [info script]] vpk_slice_common.sdc]
