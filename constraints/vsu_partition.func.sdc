set main_period 741
set scan_enable 0
source [file join [file dirname [info script]] vsu_partition.sdc]
