set slice_mode flow
source [file join [file dirname [info script]] vpk_slice_common.sdc]
