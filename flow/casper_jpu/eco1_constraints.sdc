# Casper-JPU top constraints with the clock phase allowance

# Read both files from this folder, in the mode that the session gives
set eco1_sdc_folder [file dirname [file normalize [info script]]]
source [file join $eco1_sdc_folder constraints.sdc]
source [file join $eco1_sdc_folder eco1_phase.sdc]
