set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/clocks_func.sdc
source $sdc_folder/mode_func.sdc
source $sdc_folder/environment.sdc
source $sdc_folder/ports_func.sdc
source $sdc_folder/resets_func.sdc
source $sdc_folder/crossings.sdc
