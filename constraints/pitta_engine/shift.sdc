set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/clocks_shift.sdc
source $sdc_folder/mode_shift.sdc
source $sdc_folder/environment.sdc
source $sdc_folder/ports_shift.sdc
