# the lane's M5 capacitance line of a check_rc log, in the wrong unit
/^[A-Z]* rc valu_lane M5 C: /s| fF/um| pF/um|
