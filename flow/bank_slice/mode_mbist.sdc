# MBIST mode

set period 1000

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Hold the collar bypasses and reset bypass off
set_case_analysis 0 [get_ports test_mode]

# Find the BIST select register
set select_register {}
foreach register [all_registers -cells] {
    if {[string match *bist_select* [get_full_name $register]]} {
        lappend select_register $register
    }
}
if {[llength $select_register] != 1} {
    error "mbist: expected one BIST select register, found [llength $select_register]"
}
set select_output [get_pins -of_objects $select_register -filter "direction == output"]

# Hold the BIST select at 1, so that every collar passes the controller's
# address, enables and data to its macro. The scan flop has only QN, and
# synthesis may store the complement, so the value follows from whether the
# output drives the select net itself or its inverse.
if {[get_full_name [get_nets -of_objects $select_output]] eq "bist_select"} {
    set select_value 1
} else {
    set select_value 0
}
set_case_analysis $select_value $select_output

# Stop if the select does not read 1 behind the register
set select_driver [get_pins -of_objects [get_nets bist_select] -filter "direction == output"]
if {[sta::pin_sim_logic_value $select_driver] ne "1"} {
    error "mbist: bist_select does not read 1 under case analysis"
}
