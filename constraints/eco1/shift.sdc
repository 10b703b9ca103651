set eco_constraints [file dirname [info script]]
source [file join $eco_constraints .. shift.sdc]
source [file join $eco_constraints memory_test.sdc]
